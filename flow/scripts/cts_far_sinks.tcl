# FAR SINKS
# The tree builder left a port register on an upper tree net 660 um below its driver, where the clock
# slew reached 244 ps at the typical corner against sign-off's 150. A register more than 150 um from the
# driver of its clock net gets a buffer of its own beside it.
set far_limit [expr {150 * $dbu}]
set far 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [string match *lgcp* [[$inst getMaster] getName]] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tree_buffers} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$iterm getAvgXY] found x y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_limit} {
    continue
  }
  incr far
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tree_buffers 0]] "far_sink_$far"]
  set far_net [odb::dbNet_create $block "far_sink_net$far"]
  $far_net setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  [$buffer findITerm X] connect $far_net
  $iterm connect $far_net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
}
puts "registers far from their tree driver: $far"
estimate_parasitics -placement
