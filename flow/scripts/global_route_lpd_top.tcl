# DIODES AT THE PARTITION PINS
# The partition's abstract carries no antenna values, so a top net that crosses its edge can break the
# antenna rule in the GDS while check_antennas passes. Each partition input gets a diode just outside its
# pin, and each gate input that a partition output drives gets one beside that gate.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set offset [expr {round(3.0 * $dbu)}]
set diodes 0

proc place_diode {net x y} {
  global block diode_master diodes
  incr diodes
  set diode [odb::dbInst_create $block $diode_master partition_diode_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lpd_partition"} {
    continue
  }
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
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
      set y [expr {$y > $middle ? [$box yMax] + $offset : [$box yMin] - $offset - round(3.78 * $dbu)}]
      place_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          lassign [$sink getAvgXY] found x y
          place_diode $net $x $y
        }
      }
    }
  }
}
puts "diodes at partition pins: $diodes"

# NO METAL5 ABOVE THE PARTITIONS' NORTH PINS
# The router joined two of these diodes to their pin's Metal4 wire only by a Metal5 jumper, so the kit's
# stricter antenna deck still counted the gates inside the partition against that Metal4 wire without the
# diode (ratios up to 251.4). Global routing gets no Metal5 in a band just above each partition, so each
# diode joins on Metal4 or below. The band covers the diodes, which stand 3 to 6.8 um above the edge, with
# margin. At 30 um it left Metal3 alone for the horizontal wires over the north pins, and revision 3's top
# ended global routing with 40 gcell overflows there, above partitions 1 to 3.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lpd_partition"} {
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 12.0}]] -layer Metal5 -adjustment 1.0
  }
}

source flow/scripts/sram_diodes.tcl
global_connect
detailed_placement
check_placement -verbose
