set stage_input 1_synth.odb
source flow/scripts/open.tcl

# The spare cells take about 1.25 % of the planned standard-cell area from placement on.
set spare_share 0.0125
source flow/scripts/partition_outline.tcl

if {$count_macro eq "" || [llength $candidate_macros] != 2} {
  error "the depth-4 floorplan places two candidate macros and one count macro, found [llength $candidate_macros] and [llength $count_macro]"
}
lassign $candidate_macros candidate0 candidate1

# BAND AREAS
set candidate_area [band_area {u_candidates u_window u_classify u_issue}]
set count_area [band_area {u_counts u_events u_spacing u_ports}]

# MACRO PLACEMENT
# From the south edge, against the west edge:
#   candidate macro 1, mirrored, pins north into the candidate band
#   the candidate band (read registers, bypass, comparator, classifier)
#   candidate macro 0, pins south into the same band
#   the count macro, mirrored, back to back with macro 0, pins north
#   the count and event band up to the north edge, with the port registers of the north pins
# Both candidate macros face the one band that reads them, so no read crosses a macro.
set macro_width [expr {[[$count_macro getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[$count_macro getMaster] getHeight] / double($dbu)}]
set back_gap [expr {2 * $row_height}]
set column_width [expr {$core_width - $macro_width}]

# The candidate band is sized for 60 % local density of its units after the same growth as the core, as
# at depth 6, and the count and event band takes the rest.
set local_density 0.60
set candidate_band [expr {$row_height * ceil($candidate_area * $growth / ($local_density * $core_width) / $row_height)}]

set x0 $margin_x
set y1 $margin_y
set y0 [expr {$y1 + $row_height * ceil(($macro_height + $candidate_band) / $row_height)}]
set y_count [expr {$y0 + $row_height * ceil(($macro_height + $back_gap) / $row_height)}]
set count_band [expr {$margin_y + $core_height - $y_count - $macro_height}]
if {$count_band < $candidate_band} {
  error "the count and event band is [format %.1f $count_band] um, lower than the candidate band"
}

place_macro -macro_name [$candidate1 getName] -location [list $x0 $y1] -orientation MX -exact
place_macro -macro_name [$candidate0 getName] -location [list $x0 $y0] -orientation R0 -exact
place_macro -macro_name [$count_macro getName] -location [list $x0 $y_count] -orientation MX -exact
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo
set seam_bottom [expr {$y0 + $macro_height}]
create_blockage -soft -region [list $x0 $seam_bottom [expr {$x0 + $macro_width + $halo}] $y_count]

# REPORT
set report [open $reports/2_floorplan.txt w]
puts $report "cell_area_um2 [format %.0f $cell_area] (after removing ABC buffers, $flops flops)"
puts $report "planned_cell_area_um2 [format %.0f $planned_cell_area] (scan [format %.0f $scan_area], growth $growth, spares $spare_share)"
puts $report "macro_area_um2 [format %.0f $macro_area] ([llength $macros] macros)"
puts $report "core_um [format %.2f $core_width] x [format %.2f $core_height]"
puts $report "die_um [format %.2f $die_width] x [format %.2f $die_height]"
puts $report "planned_utilization [format %.3f [expr {($planned_cell_area + $macro_area) / ($core_width * $core_height)}]]"
puts $report "utilization_now [format %.3f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]"
puts $report "candidate_band_um [format %.2f [expr {$y0 - $y1 - $macro_height}]] ([format %.0f $candidate_area] um2 of logic)"
puts $report "count_band_um [format %.2f $count_band] ([format %.0f $count_area] um2)"
puts $report "column_um [format %.2f $column_width]"
foreach inst [list $candidate1 $candidate0 $count_macro] {
  set box [$inst getBBox]
  puts $report "macro [$inst getName] [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}
close $report
puts [read [open $reports/2_floorplan.txt]]

write_db $build/2_floorplan.odb
