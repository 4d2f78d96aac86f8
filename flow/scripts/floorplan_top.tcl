set stage_input 1_synth.odb
source flow/scripts/open.tcl

# ABC BUFFERS
remove_buffers

# PARTITIONS AND MACROS
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "lpd_partition"} {
    lappend partitions [list [$inst getName] $inst]
  } elseif {[$master isBlock]} {
    lappend srams $inst
  }
}
set partitions [lmap pair [lsort -index 0 $partitions] {lindex $pair 1}]
if {[llength $partitions] != 4 || [llength $srams] != 2} {
  error "expected four partitions and two SRAMs, found [llength $partitions] and [llength $srams]"
}
set partition_width [expr {[[[lindex $partitions 0] getMaster] getWidth] / double($dbu)}]
set partition_height [expr {[[[lindex $partitions 0] getMaster] getHeight] / double($dbu)}]

# DIE
# Four partitions in one row with 30 um channels, a 60 um band on the south edge for the photon skids and
# a strip of at least 430 um above for the top's own logic. The die is 2:1, so the wider of the row and
# twice the height sets it, and the strip takes the rest of the height.
set site_width 0.48
set row_height 3.78
set channel 30.0
set south_band 60.0
set strip_min 430.0
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
# A column of 20 um at each end of the partition row holds rows for the repeaters of nets that run from the
# strip down the west or east edge, as a channel does between the partitions.
set edge_column 20.0
set row_width [expr {4 * $partition_width + 3 * $channel + 2 * $edge_column}]
set die_width [expr {max($row_width + 2 * $margin_x, 2 * ($south_band + $partition_height + $strip_min + 2 * $margin_y))}]
set core_width [expr {$site_width * ceil(($die_width - 2 * $margin_x) / $site_width)}]
set core_height [expr {$row_height * round((($core_width + 2 * $margin_x) / 2 - 2 * $margin_y) / $row_height)}]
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
# Signals stay on Metal2 to Metal5 at the top too. TopMetal1 and TopMetal2 carry the grid.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# TIE CELLS
repair_tie_fanout -separation 5 [get_lib_pins -of_objects [get_lib_cells */sg13g2_tielo] -filter "direction == output"]
repair_tie_fanout -separation 5 [get_lib_pins -of_objects [get_lib_cells */sg13g2_tiehi] -filter "direction == output"]

# PARTITION PLACEMENT
# u_partition0 to u_partition3 from west to east, all R0, centred in the core width.
set outer [expr {$site_width * floor(($core_width - $row_width) / 2 / $site_width)}]
set partition_y [expr {$margin_y + $row_height * ceil($south_band / $row_height)}]
set x [expr {$margin_x + $outer + $edge_column}]
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $partition_width + $channel}]
}
set strip_y [expr {$partition_y + $partition_height}]
set strip_height [expr {$margin_y + $core_height - $strip_y}]

# SRAM PLACEMENT
# Collision log and schedule table sit on the north edge at the east end, beside the sequencer and the
# laser pins, with their pins facing south into the strip.
set halo 10.0
set x [expr {$margin_x + $core_width}]
foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $srams] {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [expr {$site_width * floor(($x - $width) / $site_width)}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$margin_y + $core_height - $height}]] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x - 2 * $halo}]
}

# ROWS
# Rows are cut around every macro, in the channels too. Each channel and each edge column then gets rows
# of its own, 2 um clear of the partitions, for the repeaters of the nets between the strip and the south
# band: no other row lies between them, and a 1.5 mm net without one broke the slew limit. Soft blockages
# keep the global placer's logic out, so the channels stay plain.
cut_rows -halo_width_x [expr {$channel / 2}] -halo_width_y $halo
set first_row [lindex [$block getRows] 0]
set site [$first_row getSite]
set site_step [$site getWidth]
set row_step [$site getHeight]
lassign [$first_row getOrigin] core_x0 core_y0
set clearance [expr {round(2.0 * $dbu)}]
set core [$block getCoreArea]
set gaps [list [list [$core xMin] [[[lindex $partitions 0] getBBox] xMin]]]
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
  lappend gaps [list [[$left getBBox] xMax] [[$right getBBox] xMin]]
}
lappend gaps [list [[[lindex $partitions end] getBBox] xMax] [$core xMax]]
set bottom [[[lindex $partitions 0] getBBox] yMin]
set top [[[lindex $partitions 0] getBBox] yMax]
set channel_index 0
foreach gap $gaps {
  lassign $gap left_x right_x
  set x0 [expr {$core_x0 + $site_step * int(ceil(double($left_x + $clearance - $core_x0) / $site_step))}]
  set sites [expr {($right_x - $clearance - $x0) / $site_step}]
  for {set row [expr {int(ceil(double($bottom - $core_y0) / $row_step))}]} {$core_y0 + ($row + 1) * $row_step <= $top} {incr row} {
    odb::dbRow_create $block CHANNEL_${channel_index}_$row $site $x0 [expr {$core_y0 + $row * $row_step}] \
      [expr {$row % 2 ? "MX" : "R0"}] HORIZONTAL $sites $site_step
  }
  create_blockage -soft -region [list [expr {$left_x / double($dbu)}] [expr {$bottom / double($dbu)}] \
    [expr {$right_x / double($dbu)}] [expr {$top / double($dbu)}]]
  incr channel_index
}

# REPORT
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set area [expr {[[$inst getMaster] getArea] / double($dbu * $dbu)}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set report [open $reports/2_floorplan.txt w]
puts $report "cell_area_um2 [format %.0f $cell_area] (after removing ABC buffers)"
puts $report "macro_area_um2 [format %.0f $macro_area] (four partitions and two SRAMs)"
puts $report "core_um [format %.2f $core_width] x [format %.2f $core_height]"
puts $report "die_um [format %.2f $die_width] x [format %.2f $die_height]"
puts $report "south_band_um [format %.2f [expr {$partition_y - $margin_y}]]"
puts $report "strip_um [format %.2f $strip_height]"
puts $report "utilization_now [format %.3f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]"
foreach inst [concat $partitions $srams] {
  set box [$inst getBBox]
  puts $report "macro [$inst getName] [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}
close $report
puts [read [open $reports/2_floorplan.txt]]

write_db $build/2_floorplan.odb
