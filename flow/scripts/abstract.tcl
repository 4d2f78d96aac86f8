set corner $::env(CORNER)
set build $::env(BUILD)
set abstract $build/abstract
file mkdir $abstract

# One corner a session: with both loaded, the fast view gets the slow clock-to-output.
define_corners $corner
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $build/$::env(VIEW_SOURCE).odb

source $::env(TECH)/layer_rc.tcl

# PARASITICS
# A routed database comes with its extracted SPEF for each corner, the nominal one for the typical corner.
# An earlier database is estimated from its placement.
set spef $build/$::env(VIEW_SOURCE)_$corner.spef
if {$corner eq "typ"} {
  set spef $build/$::env(VIEW_SOURCE).spef
}
set routed [file exists $spef]
if {$routed} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
puts "parasitics of $::env(VIEW_SOURCE) from [expr {$routed ? $spef : "placement"}]"

# The views carry the built tree's latency, so the SDC is read with propagated clocks and port delays
# from the registers' mean arrival. LPD_TIMING_VIEWS leaves the clock port undriven.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The model counts source latency into its arcs, and the top's tree supplies that.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN)_$corner $abstract/$::env(DESIGN)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract/$::env(DESIGN).lef

  # CLOCK SUMMARY
  # The view gives only the earliest and latest path behind the clock pin, and the earliest is an SRAM's
  # early clock. The top aligns its own registers with the mean of the registers here.
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {![$master isBlock] && ![string match *lgcp* [$master getName]]} {
      lappend latencies [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $latencies] == 0} {
    error "no register behind the clock pin"
  }
  set summary [open $abstract/$::env(DESIGN)_clock.txt w]
  puts $summary [format "registers %d" [llength $latencies]]
  puts $summary [format "latency_min_ns %.4f" [tcl::mathfunc::min {*}$latencies]]
  puts $summary [format "latency_mean_ns %.4f" [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
  puts $summary [format "latency_max_ns %.4f" [tcl::mathfunc::max {*}$latencies]]
  close $summary
}
