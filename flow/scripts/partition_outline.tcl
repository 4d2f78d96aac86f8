# ABC BUFFERS
remove_buffers

# AREA
# Scan swaps every flop for its scan twin. The tree, repair and hold buffers then took the standard-cell
# area from 291,857 um2 after scan to 370,600 um2 on the first full pass's final layout, a growth of 1.27.
set utilization 0.52
set growth 1.27
set flop_area [expr {[[[$tech getDb] findMaster sg13g2_dfrbpq_1] getArea] / double($dbu * $dbu)}]
set scan_flop_area [expr {[[[$tech getDb] findMaster sg13g2_sdfrbpq_1] getArea] / double($dbu * $dbu)}]

set cell_area 0.0
set macro_area 0.0
set flops 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getArea] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential]} {
      incr flops
    }
  }
}
set scan_area [expr {$flops * ($scan_flop_area - $flop_area)}]
set planned_cell_area [expr {($cell_area + $scan_area) * $growth * (1.0 + $spare_share)}]

# CORE
# The core is 3:2 upright. Width snaps to the site and height to the row.
set site_width 0.48
set row_height 3.78
set core_area [expr {($planned_cell_area + $macro_area) / $utilization}]
set core_width [expr {$site_width * round(sqrt($core_area / 1.5) / $site_width)}]
set core_height [expr {$row_height * round(1.5 * $core_width / $row_height)}]
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# The platform's tracks miss the cells' grid (0.48 um sites, rows of nine 0.42 um tracks), so every
# lower layer gets 0.48 um in x and 0.42 um in y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ROUTING LAYERS
# The partition routes signals on Metal2 to Metal5. TopMetal1 carries its supply pins.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# TIE CELLS
repair_tie_fanout -separation 5 [get_lib_pins -of_objects [get_lib_cells */sg13g2_tielo] -filter "direction == output"]
repair_tie_fanout -separation 5 [get_lib_pins -of_objects [get_lib_cells */sg13g2_tiehi] -filter "direction == output"]

# MACROS BY ROLE
# Candidate macros by the index of their generate block, and the count macro of the pair counts.
set candidate_macros {}
set count_macro ""
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {^u_counts/} $name]} {
    set count_macro $inst
  } elseif {[regexp {^u_candidates/g_macro\\\[(\d+)\\\]} $name -> index]} {
    lappend candidate_macros [list $index $inst]
  } else {
    error "macro $name belongs to neither the candidate store nor the pair counts"
  }
}
set candidate_macros [lmap pair [lsort -integer -index 0 $candidate_macros] {lindex $pair 1}]

# BAND AREAS
proc unit_area {module} {
  set area 0
  foreach inst [$module getInsts] {
    if {![[$inst getMaster] isBlock]} {
      set area [expr {$area + [[$inst getMaster] getArea]}]
    }
  }
  foreach child [$module getChildren] {
    set area [expr {$area + [unit_area [$child getMaster]]}]
  }
  return $area
}
proc band_area {names} {
  set area 0.0
  foreach name $names {
    set unit [[ord::get_db_block] findModInst $name]
    if {$unit eq "NULL"} {
      error "no unit $name for a band"
    }
    set area [expr {$area + [unit_area [$unit getMaster]]}]
  }
  return [expr {$area / double($::dbu * $::dbu)}]
}
