# CLOCK TREE AT THE SLOW CORNER
# Late arrivals at the slow corner with the SDC's derates. The root gate is no sink, and each SRAM is
# compared with its own read registers.
set arrivals {}
set sram_leads {}
set clock_pin_of [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pin_of [[sta::sta_to_db_pin $pin] getInst] $pin
}
dict for {inst pin} $clock_pin_of {
  set master [[$inst getMaster] getName]
  if {$master in $::env(MACROS)} {
    set registers {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal] && [dict exists $clock_pin_of [$load getInst]]} {
            lappend registers [get_property [dict get $clock_pin_of [$load getInst]] arrival_max_rise]
          }
        }
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    lappend sram_leads [list [$inst getName] [get_property $pin arrival_max_rise] $mean]
  } elseif {![string match *lgcp* $master]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
report_clock_latency -scenes slow > $reports/${prefix}_latency.rpt

set report [open $reports/${prefix}_clock.txt w]
puts $report "registers [llength $arrivals]"
puts $report [format "insertion_delay_ns min %.3f mean %.3f max %.3f (slow, late)" [lindex $arrivals 0] $mean [lindex $arrivals end]]
puts $report [format "skew_ns %.3f (slow, latest minus earliest register)" [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
foreach lead $sram_leads {
  lassign $lead name sram registers
  puts $report [format "sram %s clock %.3f registers %.3f lead %.3f" $name $sram $registers [expr {$registers - $sram}]]
}
close $report
puts [read [open $reports/${prefix}_clock.txt]]
