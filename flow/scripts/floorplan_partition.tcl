set stage_input 1_synth.odb
source flow/scripts/open.tcl

set spare_share 0.0
source flow/scripts/partition_outline.tcl

if {$count_macro eq "" || [llength $candidate_macros] != 3} {
  error "the floorplan places three candidate macros and one count macro, found [llength $candidate_macros] and [llength $count_macro]"
}
lassign $candidate_macros candidate0 candidate1 candidate2

# BAND AREAS
# Each band is sized from the units whose logic it holds. Candidate macro 2 faces the count and event
# band, so its read register is counted there and not in the candidate band.
set macro2_register [expr {[unit_area [$candidate2 getModule]] / double($dbu * $dbu)}]
set candidate_area [expr {[band_area {u_candidates u_window u_classify u_issue}] - $macro2_register}]
set count_area [expr {[band_area {u_counts u_events u_spacing}] + $macro2_register}]
set north_area [band_area {u_ports}]

# MACRO PLACEMENT
# From the south edge, against the west edge:
#   candidate macro 1, mirrored, pins north into the candidate band
#   the candidate band (read registers, bypass, comparator, classifier)
#   candidate macro 0, pins south into the same band
#   candidate macro 2, mirrored, back to back with macro 0, pins north
#   the count and event band (macro 2's read register, count update, event queue, summary, spacing queue)
#   the count macro, pins south into the count and event band
#   a strip on the north edge for the port registers of the north pins
# The bypass and the rewrite join all three candidate macros, so macro 2 lies right behind macro 0. Its
# read data leaves its read register and goes down the column east of the macros to the candidate band,
# about 300 um down and up to 700 um along the macro, in one cycle. The SRAMs block Metal1 to Metal4 and
# Metal5 runs east to west, so every vertical net takes that column.
set macro_width [expr {[[$count_macro getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[$count_macro getMaster] getHeight] / double($dbu)}]
set back_gap [expr {2 * $row_height}]
set column_width [expr {$core_width - $macro_width}]

# The candidate band and the north strip are sized for 60 % local density of their units after the same
# growth as the core, and the count and event band takes the rest. Sharing the height in proportion to
# the logic gave a candidate band of 540 um whose southern half stayed empty, because the placer pulls
# the comparator up towards its bounds registers and the classifier. The shorter band keeps macro 1
# closer to the bypass.
set free_height [expr {$core_height - 4 * $macro_height - $back_gap}]
set local_density 0.60
set candidate_band [expr {$row_height * ceil($candidate_area * $growth / ($local_density * $core_width) / $row_height)}]
set north_band [expr {$north_area * $growth / ($local_density * $core_width)}]
set count_band [expr {$row_height * floor(($free_height - $candidate_band - $north_band) / $row_height)}]

set x0 $margin_x
set y1 $margin_y
set y0 [expr {$y1 + $row_height * ceil(($macro_height + $candidate_band) / $row_height)}]
set y2 [expr {$y0 + $row_height * ceil(($macro_height + $back_gap) / $row_height)}]
set y_count [expr {$y2 + $row_height * ceil(($macro_height + $count_band) / $row_height)}]
set north_strip [expr {$margin_y + $core_height - $y_count - $macro_height}]
if {$north_strip < 4 * $row_height} {
  error "the north strip is [format %.1f $north_strip] um, too low for the port registers"
}

# The macros' Metal2 pins stand mostly 0.51 um apart on the macro's own grid, and the Metal2 tracks 0.48 um
# apart on the site pitch, so no origin puts more than 9 of the pins on a track. The router reaches the
# others off the track grid, and the origins are exact on the site grid.
place_macro -macro_name [$candidate1 getName] -location [list $x0 $y1] -orientation MX -exact
place_macro -macro_name [$candidate0 getName] -location [list $x0 $y0] -orientation R0 -exact
place_macro -macro_name [$candidate2 getName] -location [list $x0 $y2] -orientation MX -exact
place_macro -macro_name [$count_macro getName] -location [list $x0 $y_count] -orientation R0 -exact
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# Rows are cut 10 um around every macro, and the seam between the backs of candidate macros 0 and 2 is
# kept free of logic.
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo
set seam_bottom [expr {$y0 + $macro_height}]
create_blockage -soft -region [list $x0 $seam_bottom [expr {$x0 + $macro_width + $halo}] $y2]

# REPORT
set report [open $reports/2_floorplan.txt w]
puts $report "cell_area_um2 [format %.0f $cell_area] (after removing ABC buffers, $flops flops)"
puts $report "planned_cell_area_um2 [format %.0f $planned_cell_area] (scan [format %.0f $scan_area], growth $growth)"
puts $report "macro_area_um2 [format %.0f $macro_area] ([llength $macros] macros)"
puts $report "core_um [format %.2f $core_width] x [format %.2f $core_height]"
puts $report "die_um [format %.2f $die_width] x [format %.2f $die_height]"
puts $report "planned_utilization [format %.3f [expr {($planned_cell_area + $macro_area) / ($core_width * $core_height)}]]"
puts $report "utilization_now [format %.3f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]"
puts $report "candidate_band_um [format %.2f [expr {$y0 - $y1 - $macro_height}]] ([format %.0f $candidate_area] um2 of logic)"
puts $report "count_band_um [format %.2f [expr {$y_count - $y2 - $macro_height}]] ([format %.0f $count_area] um2)"
puts $report "north_strip_um [format %.2f $north_strip] ([format %.0f $north_area] um2)"
puts $report "column_um [format %.2f $column_width]"
foreach inst [list $candidate1 $candidate0 $candidate2 $count_macro] {
  set box [$inst getBBox]
  puts $report "macro [$inst getName] [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}
close $report
puts [read [open $reports/2_floorplan.txt]]

write_db $build/2_floorplan.odb
