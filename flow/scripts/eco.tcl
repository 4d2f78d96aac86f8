set ::clock_tree_built 1
set stage_input 5_route.odb
source flow/scripts/open.tcl
set_propagated_clock [all_clocks]

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
read_sdc $::env(SDC)

# ECO
# Cells already placed are locked, so that only new and resized cells move in legalization. Each net on a
# pin of a new, resized or moved cell loses its wires and is routed again.
remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental
repair_design -slew_margin 40 -cap_margin 20
repair_timing -setup -setup_margin $::setup_margin(route) -repair_tns 100
unset_case_analysis [get_ports {scan_enable test_mode}]
set delay_cells [get_lib_cells */sg13g2_dlygate*]
unset_dont_use $delay_cells
set hold_margin 0.05
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
read_sdc $::env(SDC)

dict for {inst state} $placed {
  if {[lindex $state 2] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst state} $placed {
  if {[lindex $state 2] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}

set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $placed $inst] && [lrange [dict get $placed $inst] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net 1
    }
  }
}

# The router cannot read back its own wires into the SRAM pins that lie off the track grid (DRT-1010,
# non-orthogonal wire), so the nets on macro pins are routed again too.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net 1
      }
    }
  }
}
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $placed]}] cells added, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt

# DETAILED ROUTE
# Extraction drops the router's patches, so the router runs even when the ECO touched nothing. It routes
# the touched nets and restores the patches.
detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1

# FILL
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_antennas -report_file $reports/6_final_antennas.rpt

# VIEWS
# Written before the second extraction, for the same reason.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v

# REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef
read_sdc $::env(SDC)
set stage route
set prefix 6_final
source flow/scripts/report_stage.tcl
source flow/scripts/report_clock.tcl
