set ::clock_tree_built 1
set stage_input $::env(EXTRACT).odb
source flow/scripts/open.tcl
set_propagated_clock [all_clocks]

# EXTRACTION
# A session of its own, since extraction changes the routed wires in memory. The router, run after it in
# one session, found about 200,000 shorts and minimum-area violations.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/$::env(EXTRACT).spef

# The extraction annotates one process corner. Read back from the SPEF, it annotates both timing
# corners; before that the slow corner timed the wires as if they had no load.
read_spef $build/$::env(EXTRACT).spef
report_parasitic_annotation

# REPORTS
read_sdc $::env(SDC)
set stage route
set prefix $::env(EXTRACT)
source flow/scripts/report_stage.tcl
source flow/scripts/report_clock.tcl
