# ROUTES AROUND THE MACRO STACKS
# The macros block Metal2 to Metal4 and Metal5 runs east to west, so a net with pins on both sides of a
# stack of macros must go round it through the column east of the macros. When all its pins lie west of
# the column, the global router keeps to the net's box and overflows across the macro. Such a net gets a
# buffer in the column beside the stack, which drives the pins on the far side from the driver.
set halo [expr {round(20.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] yMin] [[$inst getBBox] yMax] [[$inst getBBox] xMax]]
  }
}
set column_x [expr {[tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 2}]] + $halo}]
set stacks {}
foreach macro [lsort -integer -index 0 $macros] {
  lassign $macro bottom top
  if {[llength $stacks] > 0 && $bottom - [lindex $stacks end 1] < $halo} {
    lset stacks end 1 $top
  } else {
    lappend stacks [list $bottom $top]
  }
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set around 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set pins [lmap iterm [$net getITerms] {lrange [$iterm getAvgXY] 1 2}]
  if {[tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 0}]] >= $column_x} {
    continue
  }
  # A pin within a stack's height is a macro pin, reached from the nearer edge.
  set driver_y [lindex [$driver getAvgXY] 2]
  foreach stack $stacks {
    lassign $stack bottom top
    set middle [expr {($bottom + $top) / 2}]
    set far {}
    foreach iterm [$net getITerms] {
      if {([lindex [$iterm getAvgXY] 2] < $middle) != ($driver_y < $middle)} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    incr around
    set buffer [odb::dbInst_create $block $buffer_master around_$around]
    set far_net [odb::dbNet_create $block around_net$around]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $far_net
    foreach iterm $far {
      $iterm connect $far_net
    }
    $buffer setLocation $column_x $middle
    $buffer setPlacementStatus PLACED
    break
  }
}
puts "nets led round a macro stack: $around"

source flow/scripts/sram_diodes.tcl
global_connect
detailed_placement
check_placement -verbose

# METAL5 BESIDE A STRAP ON A MACRO EDGE
# Where a Metal5 supply strap lies on a macro's north or south edge, a Metal5 wire beside it over the
# macro can leave only through a via onto the macro's own Metal4 supply pins. On the count macro's north
# edge the router left such a short in the routed and first ECO databases of Release 1.2. The five
# tracks next to the strap are blocked over the macro.
set band [expr {round(2.15 * $dbu)}]
set touch [expr {round(0.5 * $dbu)}]
set strap_blocks 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getBBox]
  foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal5"} {
          continue
        }
        set x1 [expr {max([$shape xMin], [$macro xMin])}]
        set x2 [expr {min([$shape xMax], [$macro xMax])}]
        if {$x2 <= $x1} {
          continue
        }
        if {abs([$shape yMin] - [$macro yMax]) <= $touch} {
          odb::dbObstruction_create $block [$tech findLayer Metal5] $x1 [expr {[$macro yMax] - $band}] $x2 [$shape yMin]
          incr strap_blocks
        } elseif {abs([$shape yMax] - [$macro yMin]) <= $touch} {
          odb::dbObstruction_create $block [$tech findLayer Metal5] $x1 [$shape yMax] $x2 [expr {[$macro yMin] + $band}]
          incr strap_blocks
        }
      }
    }
  }
}
puts "Metal5 blocked beside $strap_blocks straps on macro edges"
