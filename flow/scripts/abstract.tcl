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
# A routed database is extracted with the kit's rules, an earlier one is estimated from its placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}
puts "parasitics from [expr {$routed ? "extraction" : "placement"}] of $::env(VIEW_SOURCE).odb"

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
}
