set build $::env(BUILD)
set stage $::env(SHIFT_STAGE)

# Slow corner only, as the correlation check reads it
define_corners slow
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
if {$stage eq "grt"} {
  read_db $build/5_1_grt.odb
  source $::env(TECH)/layer_rc.tcl
  estimate_parasitics -global_routing
} elseif {$stage eq "final"} {
  read_db $build/6_final.odb
  read_spef $build/6_final_slow.spef
} else {
  error "SHIFT_STAGE must be grt or final, not $stage"
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# CLOCK ARRIVALS
# Late arrival at each group's clock pins; the partitions' registers are their clock pin plus the view's
# latency, the same for every stage, so the pin stands for them.
proc arrivals {pins} {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  if {[llength $values] == 0} {
    error "no clock pins in a group"
  }
  set sorted [lsort -real $values]
  return [format "%5d pins, mean %.3f ns, median %.3f ns, %.3f to %.3f ns" [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted [expr {[llength $sorted] / 2}]] \
    [lindex $sorted 0] [lindex $sorted end]]
}
foreach clock {clk axi_aclk} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {![$master isBlock] && ![string match *lgcp* [$master getName]]} {
      lappend pins $pin
    }
  }
  puts "$stage $clock registers: [arrivals $pins]"
}
puts "$stage partition clock pins: [arrivals [get_pins u_partition*/clk]]"
