# DIODES AT THE SRAM INPUTS
# The kit's stricter antenna deck counts an SRAM input's gate against the lower metal of its net without
# the driver wherever the driver joins only on a higher layer, and found such nets in the partition up to a
# ratio of 231.8. Each SRAM input gets a diode just outside the macro in front of its pin.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set sram_diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(MACROS)} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - round(4.0 * $dbu)}]
    } else {
      set y [$box yMax]
    }
    incr sram_diodes
    set diode [odb::dbInst_create $block $diode_master sram_diode_$sram_diodes]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
  }
}
puts "diodes at SRAM inputs: $sram_diodes"
