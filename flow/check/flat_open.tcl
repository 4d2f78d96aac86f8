set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set instances {u_partition0 u_partition1 u_partition2 u_partition3}
set failures {}

# Output goes to the terminal and to the report
proc say {line} {
  puts $line
  puts $::report $line
  flush $::report
}

# Warnings that a step prints are kept, and any of them fails the check
proc quiet_step {name script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set output [sta::redirect_string_end]
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $output]
  foreach line $warnings {
    say "  $name: $line"
  }
  if {$failed} {
    error "$name: $message"
  }
  if {[llength $warnings]} {
    error "$name: [llength $warnings] warnings"
  }
}

proc readable {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# INPUTS
set libraries $::env(FLAT_LIBS)
set top_netlist [readable $::env(FLAT_TOP_NETLIST)]
set top_spef [readable $::env(FLAT_TOP_SPEF)]
set partition_netlist [readable $::env(FLAT_PARTITION_NETLIST)]
set partition_spef [readable $::env(FLAT_PARTITION_SPEF)]
set sdc [readable $::env(FLAT_SDC)]

say "mode $mode, corner $corner"
foreach lib $libraries {
  say "liberty $lib"
}
say "netlist $top_netlist"
say "netlist $partition_netlist"
say "parasitics $top_spef"
foreach instance $instances {
  say "parasitics $partition_spef for $instance"
}
say "constraints $sdc"

# LIBRARIES AND NETLISTS
foreach lib $libraries {
  read_liberty [readable $lib]
}
quiet_step read_verilog {
  read_verilog $partition_netlist
  read_verilog $top_netlist
}
quiet_step link_design {
  link_design lpd_top
}

# PARASITICS
quiet_step read_spef {
  read_spef $top_spef
  foreach instance $instances {
    read_spef -path $instance $partition_spef
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
quiet_step read_sdc {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ANNOTATION
# A driver without parasitics whose net has no load (an unused input port, a CTS load cell, an unused SRAM
# output) changes no delay, so it is counted apart and not judged. Every other driver needs parasitics.
set unannotated_limit 0
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "report_parasitic_annotation gave no driver counts"
}
set loaded {}
set unloaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)\s*$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "report_parasitic_annotation lists $name, which is no pin"
  }
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  if {[$edges has_next]} {
    lappend loaded $name
  } else {
    incr unloaded
  }
  $edges finish
}
if {$unloaded + [llength $loaded] != $unannotated + $partial} {
  error "report_parasitic_annotation counts [expr {$unannotated + $partial}] drivers and lists [expr {$unloaded + [llength $loaded]}]"
}
say [format "annotation: %d drivers without full parasitics (%d partially), %d of them with loads, limit %d" \
  [expr {$unannotated + $partial}] $partial [llength $loaded] $unannotated_limit]
foreach name [lrange $loaded 0 49] {
  say "  not annotated: $name"
}
if {[llength $loaded] > 50} {
  say "  and [expr {[llength $loaded] - 50}] more"
}
say "FIGURE flat_unannotated_${mode}_${corner} [llength $loaded]"
if {[llength $loaded] > $unannotated_limit} {
  lappend failures "[llength $loaded] loaded drivers without full parasitics, over the limit of $unannotated_limit"
}
