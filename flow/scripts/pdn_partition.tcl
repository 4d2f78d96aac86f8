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
# Metal1 rails and TopMetal1 straps, which are the partition's supply pins.
set tm1_width 3.2
set tm1_pitch 50.4
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset 10.0 \
  -spacing [expr {$tm1_pitch / 2 - $tm1_width}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps over the whole core. They run east to west like the rails, and pdngen joins rails only
# through the next grid layer above them, so the straps are a grid of their own tied to TopMetal1. Each
# strap lies midway between two rails, 1.5 rows from the core's edge and 4 rows from the next, since the
# via stacks from the rails to TopMetal1 are 0.62 um tall on Metal5. At 5.0 um from the edge each VSS
# strap touched the stacks of the VDD rail below it, 632 times.
set m5_width 2.0
set m5_pitch 30.24
set m5_offset 5.67
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width $m5_width -pitch $m5_pitch -offset $m5_offset \
  -spacing [expr {$m5_pitch / 2 - $m5_width}]
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4 and the core's Metal5 straps cross them, so the macro grid
# only adds the vias between the two.
define_pdn_grid -name sram -macro -cells $::env(MACROS)
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

# CHECKS
# Cells are not placed yet, so only the grid's own shapes are checked here.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
source flow/scripts/check_supply_overlap.tcl

write_db $build/2_pdn.odb
