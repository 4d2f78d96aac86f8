read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The east partition moved 10 um further east, so that its channel is 40 um wide
set inst [$block findInst u_partition3]
set location [$inst getLocation]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[lindex $location 0] + 10 * $dbu}] [lindex $location 1]
$inst setPlacementStatus FIRM

file mkdir [file dirname $::env(CASE_OUTPUT)]
write_db $::env(CASE_OUTPUT)
