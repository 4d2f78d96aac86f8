# PINS
# Photon pins on the south edge, everything else on the north edge, all in the column east of the macros.
# The macros block Metal2 to Metal4, so a north pin above the count macro could only reach the logic
# through the thin strip above it. With the pins spread over the whole edge, 222 of the 351 north pins
# stood above the count macro and global routing overflowed there.
set core [$block getCoreArea]
set column_x0 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_x0 [expr {max($column_x0, [[$inst getBBox] xMax] / double($dbu) + 10.0)}]
  }
}
set column [list $column_x0 [expr {[$core xMax] / double($dbu)}]]
set photon_pins [get_ports photon_*]
set north_pins [get_ports -filter "name !~ photon_*" *]
set_io_pin_constraint -pin_names $photon_pins -region bottom:[join $column -]
set_io_pin_constraint -pin_names $north_pins -region top:[join $column -]

# The column is about 258 um wide for about 350 north pins, so they stand on every Metal4 track.
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 0.48
