set ::clock_tree_built 1
set stage_input 5_1_grt.odb
source flow/scripts/open.tcl
set_propagated_clock [all_clocks]

# DETAILED ROUTE
# Markers are written every fifth iteration, so that a run that stops converging can be read before it
# ends.
detailed_route -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1

# ANTENNAS
# Rerouted nets can break the rule again, so diodes and routing alternate up to three times. The fill is
# taken out while diodes are placed.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/5_route_antennas.rpt] > 0} {incr round} {
  remove_fillers
  repair_antennas -ratio_margin 10
  filler_placement $fill_cells
  detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
}
check_antennas -report_file $reports/5_route_antennas.rpt
global_connect

write_db $build/5_route.odb
