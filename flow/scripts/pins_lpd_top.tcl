# PINS
# Photon lanes on the south edge, each under its partition. Events, clock and reset in the middle of the
# north edge above the merge. Laser pins on the east edge, AXI, scan and test pins on the west edge.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lpd_partition"} {
    lappend partitions [list [$inst getName] [$inst getBBox]]
  }
}
set lane 0
foreach pair [lsort -index 0 $partitions] {
  set box [lindex $pair 1]
  set high [expr {24 * $lane + 23}]
  set low [expr {24 * $lane}]
  set lane_pins [get_ports [list photon_valid\[$lane\] photon_ready\[$lane\]]]
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend lane_pins [get_ports photon_data\[$bit\]]
  }
  set_io_pin_constraint -pin_names $lane_pins \
    -region bottom:[expr {[$box xMin] / double($dbu)}]-[expr {[$box xMax] / double($dbu)}]
  incr lane
}

set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set_io_pin_constraint -pin_names [get_ports {event_* clk rst_n}] \
  -region top:[expr {0.3 * $width}]-[expr {0.7 * $width}]
set_io_pin_constraint -pin_names [get_ports laser_*] -region right:*
set_io_pin_constraint -pin_names [get_ports {axi_* scan_* test_mode}] -region left:*
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 0.96
