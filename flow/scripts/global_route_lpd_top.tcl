# DIODES AT THE GATES THAT PARTITIONS DRIVE
# A partition's driver reaches the top's wire only through its Metal4 pin, so a gate on such a net has no
# diffusion on the lower metal around it. Each of these gates gets a diode beside it. The partition's
# inputs have their own diodes just inside their pins.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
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
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isOutputSignal]} {
      continue
    }
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
        lassign [$sink getAvgXY] found x y
        place_diode $net $x $y
      }
    }
  }
}
puts "diodes at partition pins: $diodes"

source flow/scripts/sram_diodes.tcl
global_connect
detailed_placement
check_placement -verbose
