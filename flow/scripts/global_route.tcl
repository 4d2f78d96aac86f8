set ::clock_tree_built 1
set stage_input 4_cts.odb
source flow/scripts/open.tcl
set_propagated_clock [all_clocks]

# BEFORE GLOBAL ROUTE
source flow/scripts/global_route_$design.tcl

# LAYER ADJUSTMENTS
# Metal2 carries the cells' pin access and Metal3 the short hops, so the global router is kept well below
# their capacity, since crowding Metal2 slows detailed routing most. With 0.65 and 0.5 on them and 0.15
# above, about 70 gcells stayed one track over where the column meets the count band, and every
# incremental route after it ran the full overflow iterations again. At 0.1 on Metal4, two gcells at the
# head of the column, where every Metal4 track carries a north pin, stayed one track over, so Metal4 gets 0.05.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.1

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# TIMING REPAIR
# Setup is repaired to the stage margin under the functional case analysis. Hold is repaired with scan
# enable and test mode free and with the delay cells, as after the tree. Each repair is followed by an
# incremental route of the nets that it touched.
read_sdc $::env(SDC)
global_route -start_incremental
repair_design -slew_margin 40 -cap_margin 20
repair_timing -setup -setup_margin $::setup_margin(grt) -repair_tns 100
unset_case_analysis [get_ports {scan_enable test_mode}]
set delay_cells [get_lib_cells */sg13g2_dlygate*]
unset_dont_use $delay_cells
set hold_margin 0.1
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repair.rpt
read_sdc $::env(SDC)
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# FILL
# Plain fill only, since the kit's decap cells break M1.b. Placed before detailed routing, it routes clean.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
global_connect

# REPORTS
# The SDC is read again so that port delays follow the registers' mean arrival over the routed guides.
read_sdc $::env(SDC)
estimate_parasitics -global_routing
set stage grt
set prefix 5_1_grt
source flow/scripts/report_stage.tcl
source flow/scripts/report_clock_nets.tcl

write_db $build/5_1_grt.odb
