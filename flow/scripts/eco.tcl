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
if {$::env(DESIGN) eq "lpd_top"} {
  source flow/scripts/clock_balance_top.tcl
  read_sdc $::env(SDC)
}
repair_design -slew_margin 40 -cap_margin 20
repair_timing -setup -setup_margin $::setup_margin(route) -repair_tns 100
unset_case_analysis [get_ports {scan_enable test_mode}]
set delay_cells [get_lib_cells */sg13g2_dlygate*]
unset_dont_use $delay_cells
set hold_margin 0.05
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
read_sdc $::env(SDC)

# A trial top's last round ended with a 1 mm net on a small buffer at 0.94 ns of slew against 0.75 ns,
# with none left after the first repair_design. Slew and capacitance are repaired again after both
# timing repairs, on placement estimates, since the global routes of the nets that hold repair just
# split are not built yet (RSZ-0074 on a trial partition).
estimate_parasitics -placement
repair_design -slew_margin 40 -cap_margin 20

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
set routed [expr {[dict size $touched] > 0}]
if {$routed} {
  detailed_route -output_drc $reports/${result}_drc.rpt -verbose 1
}

# ANTENNAS
# Nets routed again can break the rule again; at the top seven did. Diodes and routing alternate up to
# three times, with the fill taken out while diodes are placed.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/${result}_eco_antennas.rpt] > 0} {incr round} {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $reports/${result}_drc.rpt -verbose 1
  set routed 1
}

# SUPPLY SHORTS
# The router can leave a signal net shorted to a supply net where it squeezes past a macro's edge, as it
# did along the top edge of the partition's count macro. In the last round such a net is routed again,
# up to three times, with the area of each short blocked 1, 5 and then 20 um wide on Metal4 and Metal5.
# A short that is left is reported here and fails sign-off's routing and LVS checks.
proc supply_shorts {report} {
  set shorts {}
  if {![file exists $report]} {
    return $shorts
  }
  set pattern {violation type: (\S+)\s+srcs: ([^\n]*)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)}
  foreach {all type sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern [read [open $report]]] {
    set nets [lmap source [split [string trim $sources]] {string map {net: {}} $source}]
    set signals [lsearch -all -inline -not -regexp $nets {^(VDD|VSS)$}]
    if {$type eq "Short" && [llength $nets] == 2 && [llength $signals] == 1} {
      lappend shorts [list [lindex $signals 0] $layer $x1 $y1 $x2 $y2]
    }
  }
  return $shorts
}
if {$result eq "6_final"} {
  set drc_report [expr {$routed ? "$reports/${result}_drc.rpt" : "$reports/$::env(ECO_FROM)_drc.rpt"}]
  foreach margin {1.0 5.0 20.0} {
    set shorts [supply_shorts $drc_report]
    if {[llength $shorts] == 0} {
      break
    }
    set blockers {}
    set shorted [dict create]
    foreach short $shorts {
      lassign $short name layer x1 y1 x2 y2
      foreach blocked {Metal4 Metal5} {
        lappend blockers [odb::dbObstruction_create $block [$tech findLayer $blocked] [expr {round(($x1 - $margin) * $dbu)}] \
          [expr {round(($y1 - $margin) * $dbu)}] [expr {round(($x2 + $margin) * $dbu)}] [expr {round(($y2 + $margin) * $dbu)}]]
      }
      dict set shorted [$block findNet $name] 1
    }
    puts "ECO: [llength $shorts] supply shorts on [dict size $shorted] nets, routed again with $margin um blocked"
    global_route -start_incremental
    foreach net [dict keys $shorted] {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/${result}_drc.rpt -verbose 1
    set drc_report $reports/${result}_drc.rpt
    foreach blocker $blockers {
      odb::dbObstruction_destroy $blocker
    }
  }
  puts "ECO: supply shorts left [llength [supply_shorts $drc_report]]"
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
