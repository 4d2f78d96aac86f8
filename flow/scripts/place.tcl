set stage_input 2_pdn.odb
source flow/scripts/open.tcl

# GLOBAL PLACEMENT WITHOUT PINS
# A low density target leaves room for scan, repair and the tree in every band.
set density 0.55
global_placement -skip_io -density $density

# PINS
source flow/scripts/pins_$design.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $density

# SCAN CHAINS
set scan_chains [dict get {
  lpd_partition {clk {0 1}}
  lpd_top {clk {8 9} axi_aclk {10}}
} $design]
set scan_edge [dict get {lpd_partition north lpd_top west} $design]
source flow/scripts/scan_stitch.tcl

# REPAIR AND LEGALIZATION
# The SDC holds scan_enable and test_mode by case analysis, and repair skips constant nets, so they are
# freed while the design is repaired and the SDC is read again for the reports.
unset_case_analysis [get_ports {scan_enable test_mode}]
estimate_parasitics -placement
# The kit allows 2.5 ns of slew, which lets a small gate drive a millimetre of wire, so repair aims at 60 % of it.
repair_design -slew_margin 40 -cap_margin 20
detailed_placement
check_placement -verbose
global_connect

# REPORTS
read_sdc $::env(SDC)
estimate_parasitics -placement
source flow/scripts/report_place.tcl

write_db $build/3_place.odb
