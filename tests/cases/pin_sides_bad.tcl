read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# laser_shot moved from the east edge to the north edge, 100 um in from the corner and turned upright
set dbu [$tech getDbUnitsPerMicron]
set bpin [lindex [[$block findBTerm laser_shot] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set width [$box getDY]
set depth [$box getDX]
set left [expr {[$die xMax] - 100 * $dbu}]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create [$block findBTerm laser_shot]]
odb::dbBox_create $bpin [$tech findLayer Metal4] $left [expr {[$die yMax] - $depth}] [expr {$left + $width}] [$die yMax]
$bpin setPlacementStatus PLACED

# photon_valid[0] kept in place but drawn on Metal5
set bpin [lindex [[$block findBTerm {photon_valid[0]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create [$block findBTerm {photon_valid[0]}]]
odb::dbBox_create $bpin [$tech findLayer Metal5] {*}$corners
$bpin setPlacementStatus PLACED

# event_ready left without a pin
odb::dbBPin_destroy [lindex [[$block findBTerm event_ready] getBPins] 0]

# test_mode removed, and a port that no rule names added on its net
set bterm [$block findBTerm test_mode]
set net [$bterm getNet]
odb::dbBTerm_destroy $bterm
set spare [odb::dbBTerm_create $net spare_mode]
$spare setIoType INPUT
set bpin [odb::dbBPin_create $spare]
odb::dbBox_create $bpin [$tech findLayer Metal3] 0 [expr {20 * $dbu}] [expr {$dbu * 72 / 100}] [expr {$dbu * 202 / 10}]
$bpin setPlacementStatus PLACED

file mkdir [file dirname $::env(CASE_OUTPUT)]
write_db $::env(CASE_OUTPUT)
