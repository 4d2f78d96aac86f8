# A VSS patch on Metal5 over the first VDD via stack of the partition's grid must fail the supply check.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer Metal5]
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia]} {
      lassign [$wire getViaXY] x y
      break
    }
  }
}
set patch [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $patch $layer [expr {$x - 200}] [expr {$y - 200}] [expr {$x + 200}] [expr {$y + 200}] STRIPE
source flow/scripts/check_supply_overlap.tcl
