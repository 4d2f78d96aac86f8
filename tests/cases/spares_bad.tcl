read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]

# The first cluster's NAND gate removed
set gate [$block findInst spare1_gate1_nand2_2]
$gate setDoNotTouch 0
odb::dbInst_destroy $gate

# The second cluster's flop moved one site east
set flop [$block findInst spare2_flop]
lassign [$flop getLocation] x y
$flop setPlacementStatus PLACED
$flop setLocation [expr {$x + 480}] $y

write_db $::env(CASE_OUTPUT)
