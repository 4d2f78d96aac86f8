# CLOCK NETS
# Each clock net's estimated length, from its wire capacitance on placement estimates as the tree builder
# saw it, against its routed length: the guides after global routing, the wires after detailed routing.
# Guides cover whole gcells, so short nets read long after global routing.
# In the partition, a net with pins in two bands and not all of them in the column goes round a stack.
set partition [expr {$design eq "lpd_partition"}]
if {$partition} {
  source [expr {[info exists ::env(BANDS)] ? $::env(BANDS) : "flow/scripts/bands.tcl"}]
}
regexp -line {^set_wire_rc -clock -resistance \S+ -capacitance (\S+)} [read [open $::env(TECH)/layer_rc.tcl]] -> clock_c
set clock_c [expr {$clock_c * 1e-12}]
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getNumber]
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set lines {}
set crossing 0
set two_bands 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set bands {}
  set outside 0
  foreach iterm [$net getITerms] {
    # An SRAM's clock pin stands on the macro's edge and is reached from the band that it faces
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$partition} {
      lappend bands [band_of $y]
      if {$x < $column_x} {
        set outside 1
      }
    }
  }
  set bands [lsort -unique $bands]
  set wire [$net getWire]
  set routed 0
  if {$wire ne "NULL"} {
    set lengths [drt::route_layer_lengths $wire]
    foreach number $routing_layers {
      set routed [expr {$routed + [lindex $lengths $number] / double($dbu)}]
    }
  } else {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set routed [expr {$routed + max([$box dx], [$box dy]) / double($dbu)}]
    }
  }
  set estimated [expr {[[sta::find_net [$net getName]] wire_capacitance [sta::cmd_scene] max] / $clock_c}]
  set flag ""
  if {[llength $bands] > 1} {
    incr two_bands
    if {$outside} {
      incr crossing
      set flag " crosses a stack"
    }
  }
  lappend lines [list [$net getName] [llength [$net getITerms]] [join $bands +] $estimated $routed \
    [expr {$estimated > 0 ? $routed / $estimated : 0}] $flag]
}
set report [open $reports/${prefix}_clock_nets.txt w]
puts $report "clock_nets [llength $lines]"
puts $report "nets_in_two_bands $two_bands (all pins in the column but $crossing)"
puts $report "nets_crossing_a_stack $crossing"
puts $report "# net pins bands estimated_um routed_um routed_over_estimated, longest detour first"
foreach line [lsort -real -decreasing -index 5 $lines] {
  lassign $line name pins bands estimated routed ratio flag
  puts $report [format "%s %d %s %.1f %.1f %.2f%s" $name $pins [expr {$bands eq "" ? "-" : $bands}] $estimated $routed $ratio $flag]
}
close $report
puts [exec head -12 $reports/${prefix}_clock_nets.txt]
