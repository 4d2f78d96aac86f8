# PINS
# Photon lanes on the south edge, each under its partition. Events, clock and reset in the middle of the
# north edge above the merge. Laser pins on the east edge, AXI, scan and test pins on the west edge, except
# the scan pins of the partitions east of the middle.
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

# A partition's scan_in and scan_out are timed at half a period in the functional mode. From the west edge
# to the first flop of a chain in the east partition that took 3.5 ns at the slow corner and failed, so
# the east partitions' scan pins stand on the east edge, level with the strip above the partitions.
set west_pins [get_ports {axi_* scan_enable test_mode}]
set east_pins {}
set strip_bottom 0
foreach pair $partitions {
  set strip_bottom [expr {max($strip_bottom, [[lindex $pair 1] yMax])}]
}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set side west
  foreach iterm [[[$block findBTerm [get_name $port]] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "lpd_partition"} {
      set box [$inst getBBox]
      if {[$box xMin] + [$box xMax] > [$die dx]} {
        set side east
      }
    }
  }
  if {$side eq "east"} {
    lappend east_pins $port
  } else {
    lappend west_pins $port
  }
}
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins \
  -region right:[expr {$strip_bottom / double($dbu) + 20.0}]-[expr {$strip_bottom / double($dbu) + 200.0}]
puts "scan pins on the east edge: [llength $east_pins]"
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 0.96
