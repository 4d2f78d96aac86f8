# DIODES AT THE PARTITION PINS
# The partition's abstract carries no antenna values, so a top net that crosses its edge can break the
# antenna rule in the GDS while check_antennas passes. Each partition input gets a diode in front of its
# pin, and each gate input that a partition output drives gets one beside that gate.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set diodes 0

proc place_diode {net x y} {
  global block diode_master diodes
  incr diodes
  set diode [odb::dbInst_create $block $diode_master partition_diode_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  return $diode
}

# INPUT DIODE ROWS
# The north pins stand on every Metal4 track in runs, so each input's diode goes into one of the three
# rows past the halo, over its pin or as near beside it as the others allow, and stays fixed while
# legalization moves the logic out of its way. Legalization alone put them up to 57 um out and 51 um
# aside, where the router joined some to the pin's Metal4 wire by a Metal5 jumper.
set diode_rows 3
set max_shift 40
set row_levels [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_levels [$box yMin] [list [$box xMin] [$box xMax] [lindex [$row getOrigin] 0] [$row getOrient]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    dict for {y segments} $row_levels {
      if {[$box yMin] < $y + $row_height && [$box yMax] > $y} {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
      }
    }
  }
}

proc free_span {y x} {
  global row_levels occupied diode_width
  foreach segment [dict get $row_levels $y] {
    lassign $segment x_min x_max
    if {$x >= $x_min && $x + $diode_width <= $x_max} {
      set clear 1
      if {[dict exists $occupied $y]} {
        foreach span [dict get $occupied $y] {
          if {$x < [lindex $span 1] && $x + $diode_width > [lindex $span 0]} {
            set clear 0
            break
          }
        }
      }
      return $clear
    }
  }
  return 0
}

set input_diodes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lpd_partition"} {
    continue
  }
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set north_rows {}
  set south_rows {}
  dict for {y segments} $row_levels {
    foreach segment $segments {
      if {[lindex $segment 0] < [$box xMax] && [lindex $segment 1] > [$box xMin]} {
        if {$y >= [$box yMax]} {
          lappend north_rows $y
        } elseif {$y + $row_height <= [$box yMin]} {
          lappend south_rows $y
        }
        break
      }
    }
  }
  set north_rows [lrange [lsort -integer $north_rows] 0 [expr {$diode_rows - 1}]]
  set south_rows [lrange [lsort -integer -decreasing $south_rows] 0 [expr {$diode_rows - 1}]]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "partition pin [$inst getName]/[[$iterm getMTerm] getName] has no shape"
    }
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend pins [list $x [expr {$y > $middle ? "north" : "south"}] $iterm]
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          lassign [$sink getAvgXY] found x y
          place_diode $net $x $y
        }
      }
    }
  }
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin pin_x side iterm
    set levels [expr {$side eq "north" ? $north_rows : $south_rows}]
    set found 0
    for {set shift 0} {$shift <= $max_shift && !$found} {incr shift} {
      foreach y $levels {
        set origin [lindex [dict get $row_levels $y] 0 2]
        set centred [expr {$origin + $site_width * round(double($pin_x - $diode_width / 2 - $origin) / $site_width)}]
        foreach x [lsort -unique [list [expr {$centred - $shift * $site_width}] [expr {$centred + $shift * $site_width}]]] {
          if {[free_span $y $x]} {
            set found 1
            break
          }
        }
        if {$found} {
          break
        }
      }
    }
    if {!$found} {
      error "no site for the diode of [$inst getName]/[[$iterm getMTerm] getName] within $max_shift sites"
    }
    dict lappend occupied $y [list $x [expr {$x + $diode_width}]]
    set diode [place_diode [$iterm getNet] $x $y]
    foreach segment [dict get $row_levels $y] {
      if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} {
        $diode setOrient [lindex $segment 3]
      }
    }
    $diode setLocation $x $y
    $diode setPlacementStatus FIRM
    lappend input_diodes [list $diode $pin_x $side $box]
  }
}
puts "diodes at partition pins: $diodes, [llength $input_diodes] of them fixed in front of inputs"

# NO METAL5 BETWEEN A PARTITION INPUT AND ITS DIODE
# The kit's stricter antenna deck counts the gates inside the partition against the pin's Metal4 wire
# without the diode wherever the diode joins that wire only by a Metal5 jumper. Global routing gets no
# Metal5 from each input pin to the far gcell edge of its diode, since a gcell left partly open still gets
# a Metal5 guide over its whole height. The boxes are merged along each edge.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "no gcell grid in the database to align the Metal5 keep-outs to"
}
set gcell_y [lsort -integer [$grid getGridY]]
set keepouts [dict create]
foreach entry $input_diodes {
  lassign $entry diode pin_x side box
  set diode_box [$diode getBBox]
  set x1 [expr {min($pin_x, [$diode_box xMin])}]
  set x2 [expr {max($pin_x, [$diode_box xMax])}]
  if {$side eq "north"} {
    set y1 [$box yMax]
    set y2 [lindex [lmap y $gcell_y {expr {$y >= [$diode_box yMax] ? $y : [continue]}}] 0]
  } else {
    set y1 [lindex [lmap y $gcell_y {expr {$y <= [$diode_box yMin] ? $y : [continue]}}] end]
    set y2 [$box yMin]
  }
  if {$y1 eq "" || $y2 eq ""} {
    error "diode [$diode getName] lies outside the gcell grid"
  }
  dict lappend keepouts [list $y1 $y2] [list $x1 $x2]
}
set regions 0
dict for {span intervals} $keepouts {
  lassign $span y1 y2
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval x1 x2
    if {[llength $merged] && $x1 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x2)}]
    } else {
      lappend merged [list $x1 $x2]
    }
  }
  foreach interval $merged {
    lassign $interval x1 x2
    set_global_routing_region_adjustment [lmap value [list $x1 $y1 $x2 $y2] {expr {$value / double($dbu)}}] \
      -layer Metal5 -adjustment 1.0
    incr regions
  }
}
puts "Metal5 kept out in $regions regions in front of the partition inputs"

source flow/scripts/sram_diodes.tcl
global_connect
detailed_placement
check_placement -verbose
