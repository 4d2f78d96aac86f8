set phase $::env(POWER_PHASE)
set report [open $::env(POWER_REPORT) w]

# DESIGN AND PARASITICS
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics "from [file tail $::env(POWER_SPEF)]"
} else {
    source $::env(TECH)/layer_rc.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set library [file rootname [file tail [lindex $::env(POWER_LIBS) 0]]]
puts $report "design [[ord::get_db_block] getName] from [file tail $::env(POWER_DB)], parasitics $parasitics, library $library"

set memories [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"]
set views [get_cells -quiet -filter "ref_name == lpd_partition"]
if {[llength $memories] == 0} { error "no SRAM macro in [file tail $::env(POWER_DB)]" }

proc instance_power {cells} {
    if {[llength $cells] == 0} { return 0.0 }
    sta::redirect_string_begin
    report_power -instances $cells -digits 6
    set text [sta::redirect_string_end]
    set sum 0.0
    set rows 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+$} $line -> internal switching leakage total]
            && [string is double -strict $total]} {
            set sum [expr {$sum + $total}]
            incr rows
        }
    }
    if {$rows != [llength $cells]} { error "read $rows rows of instance power for [llength $cells] instances" }
    return $sum
}

# ACTIVITY AND POWER BY SCOPE
foreach scope $::env(POWER_SCOPES) {
    read_vcd -scope $scope $::env(POWER_VCD)

    sta::redirect_string_begin
    report_activity_annotation
    set text [sta::redirect_string_end]
    puts -nonewline $text
    set annotated 0
    set pins 0
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+(\d+)$} $line -> origin count]} {
            incr pins $count
            if {$origin eq "vcd"} { set annotated $count }
        }
    }
    if {$pins == 0} { error "no activity annotation reported for $scope" }

    sta::redirect_string_begin
    report_power -digits 6
    set text [sta::redirect_string_end]
    puts -nonewline $text
    set groups {}
    foreach line [split $text "\n"] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
            dict set groups $group $total
        }
    }
    foreach group {Macro Pad Total} {
        if {![dict exists $groups $group]} { error "no $group row in the power report for $scope" }
    }
    set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
    set sram [instance_power $memories]
    set view [instance_power $views]
    if {abs($sram + $view - [dict get $groups Macro]) > 0.001 * [dict get $groups Total]} {
        error "macro power [dict get $groups Macro] W is not the SRAMs' $sram W and the partition views' $view W"
    }

    puts $report [format "%s %s annotated %d pins %d stdcell_w %.6e sram_w %.6e" $phase $scope $annotated $pins $cells $sram]
}
close $report
