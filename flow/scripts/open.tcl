set design $::env(DESIGN)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

# LIBRARIES
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

# DATABASE AND CONSTRAINTS
read_db $build/$stage_input
# Warnings from the SDC (a name that matches nothing) are kept for the checks.
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $::env(SDC)} sdc_error]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$sdc_failed} {
  error $sdc_error
}
source $::env(TECH)/layer_rc.tcl
source $::env(TECH)/margins.tcl

set dont_use {}
foreach line [split [read [open $::env(TECH)/dont_use.txt]] "\n"] {
  if {[regexp {^(sg13g2_\w+)} $line -> cell]} {
    lappend dont_use $cell
  }
}
set_dont_use $dont_use

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
