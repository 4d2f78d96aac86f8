set source build/lpd_partition/3_place.odb
if {[info exists ::env(CASE_SOURCE)]} { set source $::env(CASE_SOURCE) }
set output build/checks/targets_bad_floorplan.odb
if {[info exists ::env(CASE_OUTPUT)]} { set output $::env(CASE_OUTPUT) }
read_db $source
set block [ord::get_db_block]

# Candidate macro 1 turned to face south, away from its band
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match {u_candidates/g_macro\\\[1\\\]*} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}

# The soft blockage between the macros' backs removed
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}

# One photon pin moved to the north edge
set die [$block getDieArea]
set top [expr {[$die yMax] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
place_pin -pin_name photon_valid -layer Metal4 -location [list 800 [expr {$top - 0.5}]] -pin_size {0.2 1.0}

file mkdir [file dirname $output]
write_db $output
