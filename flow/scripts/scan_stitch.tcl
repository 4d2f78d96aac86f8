# SCAN CHAINS
# Chains are stitched by location once the cells are placed. Depth is the distance from the edge that
# holds the scan ports and across runs along that edge. Each clock's scan flops are cut across into one
# slice a chain, and each slice is walked as a U: away from the edge in its first half and back in its
# second, in rows of 20 um, so that both ends of a chain lie near the ports. A synchronizer flop never
# ends a chain, so those go to the front of their chain.
# The caller sets scan_chains ({clock {chain ...}}, chain numbers are bits of scan_in and scan_out) and
# scan_edge (north or west). It may also set scan_tails ({clock {chain ...}}) for chains that the RTL
# already joins to their ports through a hardened partition: each such chain then ends on one more flop
# of that clock, the one with a reset nearest the scan edge, so that scan_out leaves from a register
# beside its pin and not from the far end of the block.
set scan_enable_net [[$block findBTerm scan_enable] getNet]
set stitched 0
if {![info exists scan_tails]} {
  set scan_tails {}
}

# A flop whose reset pin is tied off came from RTL without a reset
proc has_reset {inst} {
  set reset_net [[$inst findITerm RESET_B] getNet]
  if {$reset_net eq "NULL"} {
    return 0
  }
  foreach iterm [$reset_net getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc scan_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name for a scan chain"
  }
  return $bterm
}

foreach {clock chains} $scan_chains {
  set flops {}
  set die [$block getDieArea]
  foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$scan_edge eq "north"} {
      lappend flops [list $inst $x [expr {[$die yMax] - $y}]]
    } else {
      lappend flops [list $inst $y [expr {$x - [$die xMin]}]]
    }
  }
  if {[llength $flops] == 0} {
    error "no scan flops on clock $clock"
  }

  set tails {}
  if {[dict exists $scan_tails $clock]} {
    foreach chain [dict get $scan_tails $clock] {
      set pin_box [[lindex [[scan_port scan_out\[$chain\]] getBPins] 0] getBBox]
      set best -1
      for {set index 0} {$index < [llength $flops]} {incr index} {
        set inst [lindex $flops $index 0]
        if {![has_reset $inst] || [string match lpd_reset_sync* [[$inst getModule] getName]]} {
          continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      if {$best < 0} {
        error "no flop with a reset on $clock to end chain $chain"
      }
      lappend tails $chain [lindex $flops $best 0]
      set flops [lreplace $flops $best $best]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set per_chain [expr {int(ceil([llength $flops] / double([llength $chains])))}]
  set row_pitch [expr {round(20.0 * $dbu)}]
  foreach chain $chains {
    set slice [lrange $flops 0 [expr {$per_chain - 1}]]
    set flops [lrange $flops $per_chain end]
    set half [expr {[llength $slice] / 2}]
    set ordered {}
    set synchronizers {}
    foreach {part outward} [list [lrange $slice 0 [expr {$half - 1}]] 1 [lrange $slice $half end] 0] {
      set rows [dict create]
      foreach flop $part {
        dict lappend rows [expr {[lindex $flop 2] / $row_pitch}] $flop
      }
      set row_order [lsort -integer [dict keys $rows]]
      if {!$outward} {
        set row_order [lreverse $row_order]
      }
      set forward 1
      foreach row $row_order {
        set in_row [lsort -integer -index 1 [dict get $rows $row]]
        if {!$forward} {
          set in_row [lreverse $in_row]
        }
        set forward [expr {!$forward}]
        foreach flop $in_row {
          set inst [lindex $flop 0]
          if {[string match lpd_reset_sync* [[$inst getModule] getName]]} {
            lappend synchronizers $inst
          } else {
            lappend ordered $inst
          }
        }
      }
    }
    set ordered [concat $synchronizers $ordered]

    # A chain ends on a flop with a reset, so that scan_out is known once the reset has acted in
    # functional mode.
    for {set last [expr {[llength $ordered] - 1}]} {$last >= 0} {incr last -1} {
      if {[has_reset [lindex $ordered $last]]} {
        break
      }
    }
    if {$last < 0} {
      error "scan chain $chain has no flop with a reset to end on"
    }
    set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]

    set scan_in [scan_port scan_in\[$chain\]]
    set scan_out [scan_port scan_out\[$chain\]]
    set previous [$scan_in getNet]
    foreach inst $ordered {
      [$inst findITerm SCE] connect $scan_enable_net
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_[$inst getId]]
        $q connect $previous
      }
      incr stitched
    }

    # The RTL ties each scan output low until the chain is stitched.
    set old [$scan_out getNet]
    $scan_out disconnect
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
    $scan_out connect $previous
    puts "scan chain $chain on $clock: [llength $ordered] flops"
  }

  # TAILS
  foreach {chain inst} $tails {
    set scan_out [scan_port scan_out\[$chain\]]
    set previous [$scan_out getNet]
    $scan_out disconnect

    # The net keeps the port's name from the RTL, and the netlist writer would join it to the port again,
    # where the partition's output and the port's buffer would both drive it.
    if {[$previous getName] eq [$scan_out getName]} {
      $previous rename "[$scan_out getName]_partition"
    }
    [$inst findITerm SCE] connect $scan_enable_net
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block scan_[$inst getId]]
    }
    $scan_out connect [$q getNet]
    incr stitched
    puts "scan chain $chain on $clock ends on [$inst getName]"
  }
}

set unstitched [llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]]
if {$stitched != $unstitched} {
  error "stitched $stitched of $unstitched scan flops"
}
