set design $::env(DESIGN)
set views $::env(VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)

proc judge {ok item text} {
  puts [format "%s  %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
}

# A count with at most five of the names
proc counted {names} {
  if {![llength $names]} {
    return 0
  }
  return "[llength $names] ([lrange $names 0 4])"
}

# Reports are caught as text to be read here, and printed too so that the log keeps every message
proc report_text {args} {
  sta::redirect_string_begin
  set failed [catch {{*}$args} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  return $text
}

# NETLIST
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $views/$design.v
link_design $design
set instances [get_cells *]
set unbound [lmap instance $instances {
  expr {[get_property $instance liberty_cell] in {"" NULL} ? [get_full_name $instance] : [continue]}
}]
judge [expr {[llength $instances] > 0 && ![llength $unbound]}] netlist \
  "[llength $instances] instances, [counted $unbound] without a Liberty cell"

# PARASITICS
# A driver without parasitics passes only when it drives nothing, such as an unread input port or the
# output of a dummy clock load.
read_spef $views/${design}_$corner.spef
set text [report_text report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "report_parasitic_annotation gave no counts"
}
set loaded {}
foreach {line name} [regexp -inline -all -line {^ (\S+)$} $text] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "unannotated driver $name not found in the netlist"
  }
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      lappend loaded $name
      break
    }
  }
  $pins finish
}
judge [expr {![llength $loaded] && $partial == 0}] spef \
  "${design}_$corner.spef, $unannotated drivers without parasitics of which [counted $loaded] drive a load,\
$partial partly annotated"

# CONSTRAINTS
# The mode's SDC places its port delays at the built tree's mean register arrival, as sign-off reads it.
set ::clock_tree_built 1
read_sdc $views/$design.$mode.sdc
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set text [report_text check_setup -verbose]
judge [expr {[llength $clocks] > 0 && [string trim $text] eq ""}] sdc \
  "$design.$mode.sdc, clocks [join $clocks " "], check_setup [expr {[string trim $text] eq "" ? "clean" : "reports problems"}]"

# TIMING
# The figures are printed for comparison with sign-off and are not judged.
puts [format "setup %.3f ns, hold %.3f ns, setup TNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

puts "read back $design.v with ${design}_$corner.spef and $design.$mode.sdc"
