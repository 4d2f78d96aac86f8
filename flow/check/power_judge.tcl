set limit $::env(POWER_LIMIT_PCT)
set min_annotated $::env(POWER_MIN_ANNOTATED_PCT)
if {[llength $argv] != 4} { error "usage: power_judge.tcl PARTITION_IDLE TOP_IDLE PARTITION_LOAD TOP_LOAD" }
lassign $argv partition_idle top_idle partition_load top_load

set failed 0
proc fail {text} {
    global failed
    puts "FAIL  $text"
    incr failed
}

# REPORTS
# One line a scope: PHASE SCOPE annotated N pins N stdcell_w W sram_w W
proc read_report {file phase count} {
    global annotation
    if {![file readable $file]} {
        fail "report $file not found"
        return {}
    }
    set handle [open $file]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    set rows {}
    foreach line $lines {
        if {[string match "design *" $line]} {
            puts "$phase: [string range $line 7 end]"
            continue
        }
        if {![regexp {^(\S+) (\S+) annotated (\d+) pins (\d+) stdcell_w (\S+) sram_w (\S+)$} $line -> read_phase scope annotated pins cells sram]
            || $read_phase ne $phase || ![string is double -strict $cells] || ![string is double -strict $sram]} {
            fail "unread line in $file: $line"
            continue
        }
        lappend rows [list $scope $cells $sram]
        set share [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
        dict set annotation $phase $scope $share
    }
    if {[llength $rows] != $count} { fail "$file holds [llength $rows] scopes, expected $count" }
    return $rows
}

set annotation {}
set idle_rows [concat [read_report $partition_idle idle 4] [read_report $top_idle idle 1]]
set load_rows [concat [read_report $partition_load load 4] [read_report $top_load load 1]]
if {$failed} { exit 1 }

# SUMS
puts ""
puts [format "%-34s %10s %10s %10s" scope "idle mW" "load mW" annotated]
set idle_cells 0.0
set load_cells 0.0
set idle_sram 0.0
set load_sram 0.0
foreach idle $idle_rows load $load_rows {
    lassign $idle scope idle_w idle_sram_w
    lassign $load load_scope load_w load_sram_w
    if {$scope ne $load_scope} {
        fail "idle scope $scope against load scope $load_scope"
        continue
    }
    set share [expr {min([dict get $annotation idle $scope], [dict get $annotation load $scope])}]
    puts [format "%-34s %10.3f %10.3f %9.1f%%" $scope [expr {1e3 * $idle_w}] [expr {1e3 * $load_w}] $share]
    if {$share < $min_annotated} { fail "annotation: $scope has $share% of its pins annotated from the dump, limit $min_annotated%" }
    set idle_cells [expr {$idle_cells + $idle_w}]
    set load_cells [expr {$load_cells + $load_w}]
    set idle_sram [expr {$idle_sram + $idle_sram_w}]
    set load_sram [expr {$load_sram + $load_sram_w}]
}
puts [format "%-34s %10.3f %10.3f" "SRAM macros, not counted" [expr {1e3 * $idle_sram}] [expr {1e3 * $load_sram}]]
puts ""
if {$load_cells <= 0.0} { fail "no load power" }
if {$failed} {
    puts "no figures, since the reports above are incomplete"
    exit 1
}

# VERDICT
set percent [expr {100.0 * $idle_cells / $load_cells}]
puts [format "FIGURE power_idle_mw %.3f" [expr {1e3 * $idle_cells}]]
puts [format "FIGURE power_load_mw %.3f" [expr {1e3 * $load_cells}]]
puts [format "FIGURE power_idle_pct %.2f" $percent]
puts [format "FIGURE power_sram_idle_mw %.3f" [expr {1e3 * $idle_sram}]]
puts [format "FIGURE power_sram_load_mw %.3f" [expr {1e3 * $load_sram}]]
if {$percent > $limit} {
    fail [format "power_idle_pct: idle standard-cell power is %.2f%% of full load, limit %s%%" $percent $limit]
} else {
    puts [format "PASS  power_idle_pct: idle standard-cell power is %.2f%% of full load, limit %s%%" $percent $limit]
}
exit [expr {$failed ? 1 : 0}]
