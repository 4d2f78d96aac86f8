set stage_input 3_place.odb
source flow/scripts/open.tcl

set failures {}
set report [open $reports/ci_place.txt w]
proc result {name problems} {
  upvar report report failures failures
  if {[llength $problems] == 0} {
    puts $report "PASS $name"
  } else {
    puts $report "FAIL $name ([llength $problems])"
    foreach problem [lrange $problems 0 49] {
      puts $report "  $problem"
    }
    lappend failures $name
  }
}

# CONSTRAINTS THAT MATCH NOTHING
set problems {}
foreach line [split $sdc_messages "\n"] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    lappend problems $line
  }
}
result sdc $problems

# UNCONSTRAINED ENDPOINTS AND OTHER SETUP GAPS
sta::redirect_string_begin
check_setup -verbose
set text [sta::redirect_string_end]
set problems {}
foreach line [split $text "\n"] {
  if {[string trim $line] ne ""} {
    lappend problems [string trim $line]
  }
}
result check_setup $problems

# MACROS
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set allowed [dict get {lpd_partition {R0 MX} lpd_top {R0 MX}} $design]
set problems {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name $box]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend problems "$name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend problems "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni $allowed} {
    lappend problems "$name has orientation [$inst getOrient], not one of $allowed"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $i] a box_a
    lassign [lindex $macros $j] b box_b
    if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
      lappend problems "$a overlaps $b"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend problems "check_placement: $message"
}
result macros $problems

# SUPPLIES
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "check_power_grid $net: $message"
  }
}
result supplies $problems

# TOPMETAL2 WIDE LINES
# A TopMetal2 line wider than 5 um keeps 5 um to a neighbour that runs beside it for over 50 um (TM2.bR).
set problems {}
set lines {}
set layer [$tech findLayer TopMetal2]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend lines [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set wide [expr {5.0 * $dbu}]
set run [expr {50.0 * $dbu}]
for {set i 0} {$i < [llength $lines]} {incr i} {
  lassign [lindex $lines $i] net_a ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $lines]} {incr j} {
    lassign [lindex $lines $j] net_b bx0 by0 bx1 by1
    set width [expr {max(min($ax1 - $ax0, $ay1 - $ay0), min($bx1 - $bx0, $by1 - $by0))}]
    if {$width <= $wide} {
      continue
    }
    set parallel_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set parallel_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {($parallel_x > $run && $gap_y >= 0 && $gap_y < $wide) || ($parallel_y > $run && $gap_x >= 0 && $gap_x < $wide)} {
      lappend problems "$net_a and $net_b lines at ([expr {$ax0 / double($dbu)}], [expr {$ay0 / double($dbu)}]) and ([expr {$bx0 / double($dbu)}], [expr {$by0 / double($dbu)}]) are under 5 um apart"
    }
  }
}
puts $report "note topmetal2: [llength $lines] lines read"
result topmetal2 $problems

close $report
puts [read [open $reports/ci_place.txt]]
if {[llength $failures] > 0} {
  error "ci-place failed: $failures"
}
