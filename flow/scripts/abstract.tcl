set corner $::env(CORNER)
set build $::env(BUILD)
set abstract $build/abstract
file mkdir $abstract

# One corner a session: with both loaded, the fast view gets the slow clock-to-output.
define_corners $corner
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $build/3_place.odb
read_sdc $::env(SDC)
source $::env(TECH)/layer_rc.tcl
estimate_parasitics -placement

# The model counts source latency into its arcs, and the top's tree supplies that.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN)_$corner $abstract/$::env(DESIGN)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract/$::env(DESIGN).lef
}
