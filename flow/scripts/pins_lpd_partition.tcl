# PINS
# Photon pins on the south edge in the column beside candidate macro 1, everything else on the north edge.
set core [$block getCoreArea]
set column_x0 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_x0 [expr {max($column_x0, [[$inst getBBox] xMax] / double($dbu) + 10.0)}]
  }
}
set photon_pins [get_ports photon_*]
set north_pins [get_ports -filter "name !~ photon_*" *]
set_io_pin_constraint -pin_names $photon_pins -region bottom:$column_x0-[expr {[$core xMax] / double($dbu)}]
set_io_pin_constraint -pin_names $north_pins -region top:*
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 0.96
