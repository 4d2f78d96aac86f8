# SUPPLY OVERLAP
# A VDD shape that touches a VSS shape on one layer shorts the supplies. pdngen builds each grid on its
# own and check_power_grid reads each net alone, so neither sees it. Every supply wire and via enclosure
# is taken layer by layer in 10 um bands and the two nets are compared within each band.
set band [expr {round(10.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set shapes [dict create]
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "supply overlap: no net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set rects {}
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        lassign [$wire getViaXY] x y
        foreach box [$via getBoxes] {
          lappend rects [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend rects [list [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
      foreach rect $rects {
        set layer [lindex $rect 0]
        for {set slot [expr {[lindex $rect 2] / $band}]} {$slot <= [lindex $rect 4] / $band} {incr slot} {
          dict lappend shapes "$layer $slot $net_name" [lrange $rect 1 end]
        }
      }
    }
  }
}

set overlaps {}
dict for {key power} $shapes {
  lassign $key layer slot net_name
  if {$net_name ne "VDD" || ![dict exists $shapes "$layer $slot VSS"]} {
    continue
  }
  foreach a $power {
    lassign $a ax0 ay0 ax1 ay1
    foreach b [dict get $shapes "$layer $slot VSS"] {
      lassign $b bx0 by0 bx1 by1
      if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
        lappend overlaps [list $layer [expr {max($ax0, $bx0) / double($band) * 10}] [expr {max($ay0, $by0) / double($band) * 10}]]
      }
    }
  }
}
set overlaps [lsort -unique $overlaps]
puts "supply overlaps of VDD and VSS: [llength $overlaps]"
foreach overlap [lrange $overlaps 0 9] {
  puts "  [lindex $overlap 0] at [format {%.3f %.3f} {*}[lrange $overlap 1 2]] um"
}
if {[llength $overlaps] > 0} {
  error "supply overlap: VDD touches VSS in [llength $overlaps] places"
}
