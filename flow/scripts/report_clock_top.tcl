# CLOCK TREES AT THE SLOW CORNER
# Late arrivals with the SDC's derates. Gates, SRAMs and partitions are no register sinks. A partition's
# registers are estimated from its clock pin and the view's earliest and latest clock tree paths.
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} [read [open $view]] -> view_min]} {
  error "no min_clock_tree_path in $view"
}
report_clock_latency -scenes slow > $reports/${prefix}_latency.rpt

set report [open $reports/${prefix}_clock.txt w]
foreach clock {clk axi_aclk} {
  set arrivals [lsort -real [lmap iterm [registers $clock] {arrival $iterm}]]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $report [format "%s registers %d insertion_delay_ns min %.3f mean %.3f max %.3f skew_ns %.3f" $clock \
    [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
foreach iterm $partition_pins {
  set pin [arrival $iterm]
  puts $report [format "partition %s clock pin %.3f registers %.3f to %.3f (view)" [[$iterm getInst] getName] $pin \
    [expr {$pin + $view_min}] [expr {$pin + $insertion}]]
}
foreach lead $sram_leads {
  lassign $lead name sram registers
  puts $report [format "sram %s clock %.3f registers %.3f lead %.3f" $name $sram $registers [expr {$registers - $sram}]]
}
foreach drop $drops {
  lassign $drop lane upper pins
  puts $report [format "skid lane %s registers %d mean %.3f" $lane [llength $pins] [mean_arrival $pins]]
}
close $report
puts [read [open $reports/${prefix}_clock.txt]]
