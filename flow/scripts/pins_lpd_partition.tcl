# PINS
# Photon pins on the south edge, everything else on the north edge, all in the column east of the macros.
# The macros block Metal2 to Metal4, so a north pin above the count macro could only reach the logic
# through the thin strip above it. With the pins spread over the whole edge, 222 of the 351 north pins
# stood above the count macro and global routing overflowed there.
set core [$block getCoreArea]
set column_x0 0
set macro_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_x0 [expr {max($column_x0, [[$inst getBBox] xMax] / double($dbu) + 10.0)}]
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set column [list $column_x0 [expr {[$core xMax] / double($dbu)}]]
set photon_pins [get_ports photon_*]
set north_pins [get_ports -filter "name !~ photon_*" *]
set_io_pin_constraint -pin_names $photon_pins -region bottom:[join $column -]

# At depth 4 the count and event band lies between the count macro and the north edge, so the north pins
# spread over the whole edge above it. In the 195 um column they stood on 91 % of the Metal4 tracks, and
# global routing could not clear the column.
set north_band [expr {[$core yMax] / double($dbu) - $macro_top}]
if {$north_band > 100.0} {
  set north_region [list [expr {[$core xMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}]]
} else {
  set north_region $column
}

# The clock pin stays over the column in either case, where the tree's root gate and trunks stand.
if {$north_region ne $column} {
  set north_pins [get_ports -filter "name !~ photon_* && name != clk" *]
  set_io_pin_constraint -pin_names [get_ports clk] -region top:[join $column -]
}
set_io_pin_constraint -pin_names $north_pins -region top:[join $north_region -]

# The column is about 258 um wide for about 350 north pins, so they stand on every Metal4 track.
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 0.48
