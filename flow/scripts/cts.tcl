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
set delay_buffer [lindex $tree_buffers 1]
source flow/scripts/clock_procs.tcl

# BANDS
# Every clock net below the trunk serves one band, so that no clock net has to go round a macro stack.
source [expr {[info exists ::env(BANDS)] ? $::env(BANDS) : "flow/scripts/bands.tcl"}]

# ROOTS
# The ungated clock serves the port registers, the reset synchronizer and the root gate, and the gated
# clock everything else. The SRAMs are taken off the tree while it is built and hung back on it earlier
# than their flops, so that the read, which takes most of the cycle, starts ahead of the registers that
# take its data.
set gate [sta::sta_to_db_inst [lindex [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] 0]]
set ungated_net [[$gate findITerm CLK] getNet]
set gated_net [[$gate findITerm GCLK] getNet]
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

# TRUNK
# Both clocks run down the column from the clock pin in the north-east corner, with a repeater at least
# every 250 um. The root gate stands at the head of the column, so that both trunks start together.
set trunk_step [expr {250 * $dbu}]
set trunk_x [expr {$column_x + 120 * $dbu}]
set trunk_buffer [lindex $tree_buffers end]
set pin_y [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] yMin]
$gate setLocation $trunk_x [expr {$pin_y - 40 * $dbu}]

proc clock_buffer {name cell input x y} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Taps along one chain of repeaters
set band_y [band_taps $pin_y]
proc trunk {name source top_y} {
  set taps [dict create]
  set net $source
  set y $top_y
  set repeater 0
  foreach band $::band_order {
    set target [dict get $::band_y $band]
    while {$y - $target > $::trunk_step} {
      set y [expr {$y - $::trunk_step}]
      set net [clock_buffer ${name}_trunk[incr repeater] $::trunk_buffer $net $::trunk_x $y]
    }
    dict set taps $band $net
  }
  return $taps
}
set ungated_taps [trunk clk_ungated $ungated_net $pin_y]
set gated_taps [trunk clk_gated $gated_net [lindex [$gate getLocation] 1]]

# Each band gets a root buffer on each clock, fed from its tap, and the band's sinks move to it
set band_nets {}
set band_roots [dict create]
foreach {clock source taps} [list ungated $ungated_net $ungated_taps gated $gated_net $gated_taps] {
  set sinks [dict create]
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $gate && [[[$iterm getInst] getMaster] getName] ni $tree_buffers} {
      lassign [$iterm getAvgXY] found x y
      dict lappend sinks [band_of $y] $iterm
    }
  }
  dict for {band iterms} $sinks {
    set root [clock_buffer clk_${clock}_${band} $trunk_buffer [dict get $taps $band] \
      [expr {$trunk_x - 20 * $dbu}] [dict get $band_y $band]]
    foreach iterm $iterms {
      $iterm connect $root
    }
    lappend band_nets [$root getName]
    dict set band_roots clk_${clock}_${band} $root
    puts "band $band, $clock clock: [llength $iterms] sinks on [$root getName]"
  }
}

# BAND TREES
# The kit's Liberty allows a fanout of 8, on clock nets too, so clusters hold at most 8 sinks.
set cluster_size 8
set cluster_diameter 60
set buffer_distance 200
clock_tree_synthesis -clk_nets $band_nets -buf_list $tree_buffers -root_buf $root_buffer \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $buffer_distance
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# FANOUT
# The tree builder gave the north bands' root buffers 32 loads, and the kit's fanout limit of 8 holds on
# clock nets too.
set split 0
foreach root [dict values $band_roots] {
  foreach net [lindex [tree_below $root] 0] {
    incr split [split_fanout $net $cluster_size "[string map {/ _ \\ {} [ _ ] _} [$net getName]]_split"]
  }
}
puts "clock nets split for fanout: buffers added $split"
estimate_parasitics -placement

# BAND BALANCE
# Each band's registers are brought to the latest band's mean arrival at the slow corner by buffers
# ahead of the band's root buffer. A buffer adds about 0.1 ns, so the target stays fixed and a band
# takes one more only while it is over half a buffer short of it.
proc mean_arrival {net} {
  set arrivals {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in $::tree_buffers} {
        # The tree builder's dummy loads drive nothing
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend frontier $output
        }
      } elseif {[dict exists $::clock_pin_of $inst]} {
        lappend arrivals [get_property [dict get $::clock_pin_of $inst] arrival_max_rise]
      }
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
proc band_means {} {
  set means [dict create]
  dict for {name root} $::band_roots {
    dict set means $name [mean_arrival $root]
  }
  return $means
}
proc add_delay {name count} {
  set root [$::block findInst $name]
  set input [$root findITerm A]
  lassign [$root getLocation] x y
  for {set index 1} {$index <= $count} {incr index} {
    set delayed [clock_buffer ${name}_delay[incr ::delay_count($name)] $::balance_buffer [$input getNet] $x \
      [expr {$y - 4 * $::delay_count($name) * $::dbu}]]
    $input connect $delayed
  }
}
set balance_buffer [lindex $tree_buffers 0]
set delay_step 0.1
set means [band_means]
set target [tcl::mathfunc::max {*}[dict values $means]]
dict for {name mean} $means {
  set delay_count($name) 0
}
for {set round 1} {$round <= 6} {incr round} {
  set delayed 0
  dict for {name mean} $means {
    set short [expr {$target - $mean}]
    if {$short > $delay_step / 2} {
      # Most of a large gap at once, the rest one buffer a round
      set count [expr {max(1, int($short / $delay_step * 0.8))}]
      add_delay $name $count
      incr delayed $count
    }
  }
  estimate_parasitics -placement
  set means [band_means]
  puts [format "band balance, round %d: target %.3f ns, %s, %d buffers added" $round $target \
    [join [lmap {name mean} $means {format "%s %.3f" $name $mean}] ", "] $delayed]
  if {$delayed == 0} {
    break
  }
}

# SRAMS ON THE TREE
# Each SRAM gets one to three buffers of its own beside its clock pins, fed from a net of the gated tree,
# so that the SRAM is clocked 0.3 to 0.5 ns ahead of its read registers at the slow corner. Global routing
# added 0.02 to 0.12 ns to each lead on the first run of the band trees, so the estimate aims at 0.3 to
# 0.42 ns, or at the window that SRAM_LEAD gives. Nets of the band that the pins face, within 400 um of the
# pins and with room for one more load under the fanout limit, are tried, the closest estimate first, until
# one lands in that window.
set lead_min 0.3
set lead_max 0.42
if {[info exists ::env(SRAM_LEAD)]} {
  lassign $::env(SRAM_LEAD) lead_min lead_max
}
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

# SRAMs in order of name: object handles carry memory addresses, and sorting by them changed the order,
# and the tree, from one run to the next.
set by_name {}
foreach pair $sram_clocks {
  set inst [[lindex $pair 0] getInst]
  dict set by_name [$inst getName] $inst
}
foreach sram_name [lsort [dict keys $by_name]] {
  set inst [dict get $by_name $sram_name]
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
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach && [band_of $y] eq [band_of [lindex $location 1]] && [llength [$net getITerms]] <= 7} {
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
