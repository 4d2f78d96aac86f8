set stage_input 3_place.odb
source flow/scripts/open.tcl

# CLOCK CELLS
set tree_buffers {}
foreach line [split [read [open $::env(TECH)/clock_cells.txt]] "\n"] {
  if {[regexp {^(sg13g2_\w+)\s+buffer$} $line -> cell]} {
    lappend tree_buffers $cell
  }
}
set root_buffer [lindex $tree_buffers end]

# SRAM CLOCK PINS
# The SRAMs are taken off the tree while it is built and hung back on it earlier than their flops, so
# that the read, which takes most of the cycle, starts ahead of the registers that take its data.
set sram_clocks {}
set clock_pin_of [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set clock_pin_of [$iterm getInst] $pin
  if {[[[$iterm getInst] getMaster] getName] in $::env(MACROS)} {
    lappend sram_clocks [list $iterm $pin]
    $iterm disconnect
  }
}
puts "SRAM clock pins off the tree: [llength $sram_clocks]"

# TREE
# The kit's Liberty allows a fanout of 8, on clock nets too, so clusters hold at most 8 sinks.
set cluster_size 8
set cluster_diameter 60
set buffer_distance 200
clock_tree_synthesis -buf_list $tree_buffers -root_buf $root_buffer \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $buffer_distance
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAMS ON THE TREE
# Each SRAM gets one to three buffers of its own beside its clock pins, fed from a net of the gated tree,
# so that the SRAM is clocked 0.3 to 0.5 ns ahead of its read registers at the slow corner. Nets within
# 400 um of the pins with room for one more load under the fanout limit are tried, the closest estimate
# first, until one lands in that window.
set lead_min 0.3
set lead_max 0.5
set reach [expr {400 * $dbu}]
set sram_buffer [lindex $tree_buffers end]
set buffer_delay 0.15
set gate [lindex [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] 0]
set tree_nets {}
set frontier [get_pins -of_objects $gate -filter "direction == output"]
while {[llength $frontier] > 0} {
  set driver [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set iterm [sta::sta_to_db_pin $driver]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  lappend tree_nets [list $net $x $y [get_property $driver arrival_max_rise]]
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] in $tree_buffers} {
      lappend frontier [get_pins [[$load getInst] getName]/X]
    }
  }
}

proc read_register_arrival {inst clock_pin_of} {
  set arrivals {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend arrivals [get_property [dict get $clock_pin_of [$load getInst]] arrival_max_rise]
        }
      }
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# A chain of buffers from a tree net to an SRAM's clock net, each placed beside the SRAM's clock pins
proc sram_chain {tree_net sram_net stages name cell location} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set chain {}
  set input $tree_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master ${name}_$stage]
    [$buffer findITerm A] connect $input
    if {$stage == $stages} {
      set input $sram_net
    } else {
      set input [odb::dbNet_create $block ${name}_net$stage]
      $input setSigType CLOCK
    }
    [$buffer findITerm X] connect $input
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    lappend chain $buffer
  }
  return $chain
}

foreach inst [lsort -unique [lmap pair $sram_clocks {[lindex $pair 0] getInst}]] {
  set pins {}
  set sta_pins {}
  foreach pair $sram_clocks {
    if {[[lindex $pair 0] getInst] eq $inst} {
      lappend pins [lindex $pair 0]
      lappend sta_pins [lindex $pair 1]
    }
  }
  set name "[string map {/ _ \\ {} [ _ ] _} [$inst getName]]_clock"
  set sram_net [odb::dbNet_create $block $name]
  $sram_net setSigType CLOCK
  foreach iterm $pins {
    $iterm connect $sram_net
  }
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set location [list [expr {$pin_x - [[[ord::get_db] findMaster $sram_buffer] getWidth] / 2}] \
    [expr {$pin_y + ([$inst getOrient] eq "MX" ? 12 : -12) * $dbu}]]

  # One to three buffers in series, from each net in reach
  set target [expr {[read_register_arrival $inst $clock_pin_of] - ($lead_min + $lead_max) / 2}]
  set candidates {}
  foreach candidate $tree_nets {
    lassign $candidate net x y arrival
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach && [llength [$net getITerms]] <= 7} {
      foreach stages {1 2 3} {
        lappend candidates [list $net $stages [expr {abs($arrival + $stages * $buffer_delay - $target)}]]
      }
    }
  }
  set chosen ""
  foreach candidate [lsort -real -index 2 $candidates] {
    lassign $candidate net stages
    set chain [sram_chain $net $sram_net $stages $name $sram_buffer $location]
    estimate_parasitics -placement
    set lead [expr {[read_register_arrival $inst $clock_pin_of] - [get_property [lindex $sta_pins 0] arrival_max_rise]}]
    if {$lead >= $lead_min && $lead <= $lead_max} {
      set chosen $candidate
      break
    }
    foreach buffer $chain {
      set output [[$buffer findITerm X] getNet]
      odb::dbInst_destroy $buffer
      if {$output ne $sram_net} {
        odb::dbNet_destroy $output
      }
    }
  }
  if {$chosen eq ""} {
    error "no tree net clocks [$inst getName] $lead_min to $lead_max ns ahead of its read registers"
  }
  puts [format "%s on %s through %d buffers, %.3f ns ahead of its read registers" [$inst getName] [$net getName] $stages $lead]
}

source flow/scripts/cts_far_sinks.tcl

# EARLY LEAVES
# A leaf whose registers arrive more than 0.3 ns before the mean of all registers at the slow corner
# gets a buffer ahead of its leaf buffer, up to three times. The tree builder left a few port registers
# that early.
set early_limit 0.3
for {set round 1} {$round <= 3} {incr round} {
  set leaves [dict create]
  set all {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    dict lappend leaves [$iterm getNet] $arrival
    lappend all $arrival
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set delayed 0
  dict for {net arrivals} $leaves {
    if {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] >= $mean - $early_limit} {
      continue
    }
    set leaf [[$net getFirstOutput] getInst]
    if {[[$leaf getMaster] getName] ni $tree_buffers} {
      error "early leaf [$net getName] is driven by [$leaf getName], not by a tree buffer"
    }
    set input [$leaf findITerm A]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tree_buffers 0]] "[$leaf getName]_delay$round"]
    set delayed_net [odb::dbNet_create $block "[$net getName]_delay$round"]
    $delayed_net setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm X] connect $delayed_net
    $input connect $delayed_net
    $buffer setLocation {*}[$leaf getLocation]
    $buffer setPlacementStatus PLACED
    incr delayed
  }
  puts "early leaves, round $round: $delayed delayed"
  if {$delayed == 0} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, so the SDC is read again once the tree is
# built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
repair_design -slew_margin 40 -cap_margin 20
repair_timing -setup -repair_tns 100

# Hold is repaired with scan enable and test mode free, so that shift paths are repaired too, and with
# the delay cells, which the don't-use list keeps for this step alone.
unset_case_analysis [get_ports {scan_enable test_mode}]
set delay_cells [get_lib_cells */sg13g2_dlygate*]
unset_dont_use $delay_cells
set hold_margin 0.1
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
global_connect

# REPORTS
read_sdc $::env(SDC)
estimate_parasitics -placement
set stage cts
set prefix 4_cts
source flow/scripts/report_clock.tcl
source flow/scripts/report_stage.tcl

write_db $build/4_cts.odb
