set stage_input 2_scan.odb
source flow/scripts/open.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails and TopMetal1 straps for the top's own cells, and TopMetal2 straps across the die, which
# are the block's supply pins. TopMetal2 lines stay under 5 um wide and 5 um apart, so the wide-line
# spacing rule (TM2.bR) is met whichever way it is read.
set tm1_width 3.2
set tm1_pitch 50.4
set tm2_width 4.0
set tm2_pitch 60.0
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset 10.0 \
  -spacing [expr {$tm1_pitch / 2 - $tm1_width}]
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset 10.0 \
  -spacing [expr {$tm2_pitch / 2 - $tm2_width}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The rows in the channels between the partitions are too narrow to meet a TopMetal1 pair, so a Metal4 pair
# runs up the middle of each channel, joining their rails to those of the south band and the strip. The
# pairs stand a partition pitch apart, so the same pattern falls in the middle of both edge columns too.
set partition_boxes [lsort -integer -index 0 [lmap inst [get_cells -filter "ref_name == lpd_partition" *] {
  set box [[sta::sta_to_db_inst $inst] getBBox]
  list [$box xMin] [$box xMax]
}]]
set m4_width 1.6
set m4_spacing 4.0
set channel_middle [expr {([lindex $partition_boxes 0 1] + [lindex $partition_boxes 1 0]) / 2.0 / $dbu}]
set channel_pitch [expr {([lindex $partition_boxes 1 0] - [lindex $partition_boxes 0 0]) / double($dbu)}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
add_pdn_stripe -grid core -layer Metal4 -width $m4_width -pitch $channel_pitch -spacing $m4_spacing \
  -offset [expr {$channel_middle - $channel_pitch - $core_x - $m4_width - $m4_spacing / 2}]

add_pdn_connect -grid core -layers {Metal1 Metal4}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4, so Metal5 straps cross them. The straps stay over the
# macros, since beyond their edges they would meet the via stacks from the rails to TopMetal1.
set m5_width 2.0
set m5_pitch 30.24
define_pdn_grid -name sram -macro -cells $::env(MACROS)
add_pdn_stripe -grid sram -layer Metal5 -width $m5_width -pitch $m5_pitch -offset 5.0 \
  -spacing [expr {$m5_pitch / 2 - $m5_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

# PARTITION GRID
# The partitions' supply pins are their TopMetal1 straps, joined to the TopMetal2 straps above them.
define_pdn_grid -name partition -macro -cells lpd_partition -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# CHECKS
# Cells are not placed yet, so only the grid's own shapes are checked here.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
source flow/scripts/check_supply_overlap.tcl

write_db $build/2_pdn.odb
