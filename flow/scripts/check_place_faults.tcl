read_db $::env(BUILD)/3_place.odb
set block [ord::get_db_block]
set fault $::env(FAULT)

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

switch $fault {
  macro {
    set box [[lindex $macros 1] getBBox]
    [lindex $macros 0] setPlacementStatus PLACED
    [lindex $macros 0] setLocation [$box xMin] [expr {[$box yMin] + [$box getDY] / 2}]
  }
  supply {
    foreach inst [$block getInsts] {
      if {[string match sg13g2_nand2_* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
  }
  endpoint {
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] selftest_unclocked]
    [$flop findITerm D] connect [[$block findBTerm photon_valid] getNet]
    lassign [[lindex $macros 0] getOrigin] x y
    $flop setOrigin $x $y
    $flop setPlacementStatus PLACED
  }
  topmetal2 {
    set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    set layer [[ord::get_db_tech] findLayer TopMetal2]
    set um [[ord::get_db_tech] getDbUnitsPerMicron]
    odb::dbSBox_create $wire $layer [expr {100 * $um}] [expr {100 * $um}] [expr {200 * $um}] [expr {106 * $um}] STRIPE
    odb::dbSBox_create $wire $layer [expr {100 * $um}] [expr {109 * $um}] [expr {200 * $um}] [expr {115 * $um}] STRIPE
  }
  default {
    error "unknown fault $fault"
  }
}
write_db $::env(FAULT_DIR)/3_place.odb
