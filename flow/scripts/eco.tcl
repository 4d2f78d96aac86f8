set ::clock_tree_built 1
set source $::env(ECO_FROM)
set result $::env(ECO_TO)
set stage_input $source.odb
source flow/scripts/open.tcl
set_propagated_clock [all_clocks]

# PARASITICS
# The routed database's own extraction for each corner, written in a session before this one
read_spef -corner slow $build/${source}_slow.spef
read_spef -corner fast $build/${source}_fast.spef
read_sdc $::env(SDC)

# ECO
# Cells already placed and not resized are locked, so that only new and resized cells move in
# legalization. Each net on a pin of a new, resized or moved cell loses its wires and is routed again.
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
  if {[lindex $state 2] eq "PLACED" && [lindex $state 0] eq [[$inst getMaster] getName]} {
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

foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $placed]}] cells added, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/${result}_congestion.rpt

# DETAILED ROUTE
if {[dict size $touched] > 0} {
  detailed_route -output_drc $reports/${result}_drc.rpt -verbose 1
}

# ANTENNAS
# Nets routed again can break the rule again; at the top seven did. Diodes and routing alternate up to
# three times, with the fill taken out while diodes are placed.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/${result}_eco_antennas.rpt] > 0} {incr round} {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $reports/${result}_drc.rpt -verbose 1
}

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect
check_antennas -report_file $reports/${result}_antennas.rpt

# VIEWS
write_db $build/$result.odb
write_def $build/$result.def
write_verilog -remove_cells $fill_cells $build/$result.v
