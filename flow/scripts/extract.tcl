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

# CORNERS
# The kit's rules are nominal only, and sign-off times the slow corner with their capacitance 12 % up and
# the fast corner with it 12 % down. Each factor applies to the extracted values, not to the last one.
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/$::env(EXTRACT)_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $build/$::env(EXTRACT)_fast.spef

# The extraction annotates one process corner. Read back from the SPEF, it annotates the timing corners;
# before that the slow corner timed the wires as if they had no load.
read_spef -corner slow $build/$::env(EXTRACT)_slow.spef
read_spef -corner fast $build/$::env(EXTRACT)_fast.spef
report_parasitic_annotation

# REPORTS
read_sdc $::env(SDC)
set stage route
set prefix $::env(EXTRACT)
source flow/scripts/report_stage.tcl
source flow/scripts/report_clock.tcl
source flow/scripts/report_clock_nets.tcl
