set report [open $::env(FLAT_REPORT) w]
set insertion_limit 5.1
set skew_limit 0.6

proc level {pin} {
  if {[regexp {^(u_partition\d+)/} [get_full_name $pin] -> instance]} {
    return $instance
  }
  return top
}

# Midway between the early and the late arrival of the rising clock edge, so without the derate
proc latency {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [list [expr {($late + $early) / 2.0}] $late]
}

# Count, minimum, maximum, mean and spread of a list of {pin latency late} triples, and the latest late arrival
proc spread {sinks} {
  set sorted [lsort -real -index 1 $sinks]
  set times [lmap sink $sorted {lindex $sink 1}]
  set low [lindex $times 0]
  set high [lindex $times end]
  set late [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 2}]]
  return [list [llength $times] $low $high [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}] \
    [get_full_name [lindex $sorted 0 0]] [get_full_name [lindex $sorted end 0]] $late]
}

set status [catch {
  source flow/check/flat_open.tcl

  # SINKS
  # Clock gates are part of the tree, not its sinks. SRAM clock pins are counted apart, since the macros
  # are clocked ahead of their flops on purpose.
  set registers [dict create]
  set memories [dict create]
  foreach clock {clk axi_aclk} {
    dict set registers $clock {}
    dict set memories $clock {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match *lgcp* $cell]} {
        continue
      }
      if {[string match RM_IHPSG13_* $cell]} {
        dict lappend memories $clock [list $pin {*}[latency $pin]]
      } else {
        dict lappend registers $clock [list $pin {*}[latency $pin]]
      }
    }
  }

  # LATENCY
  set means [dict create]
  foreach clock {clk axi_aclk} {
    set flops [dict get $registers $clock]
    set macros [dict get $memories $clock]
    if {![llength $flops]} {
      error "$clock reaches no register"
    }
    lassign [spread $flops] count low high mean skew early_pin late_pin late
    dict set means $clock $mean
    say ""
    say [format "%s: %d registers, insertion delay min %.3f mean %.3f max %.3f ns, skew %.3f ns" $clock $count $low $mean $high $skew]
    say "  earliest $early_pin"
    say "  latest $late_pin"
    set levels [dict create]
    foreach sink $flops {
      dict lappend levels [level [lindex $sink 0]] $sink
    }
    foreach part [lsort [dict keys $levels]] {
      lassign [spread [dict get $levels $part]] part_count part_low part_high part_mean
      say [format "  %-13s %5d registers, min %.3f mean %.3f max %.3f ns" $part $part_count $part_low $part_mean $part_high]
    }
    set all_high $high
    set all_skew $skew
    set all_late $late
    if {[llength $macros]} {
      lassign [spread $macros] macro_count macro_low macro_high macro_mean
      lassign [spread [concat $flops $macros]] - all_low all_high - all_skew - - all_late
      say [format "  SRAM clock pins %d, min %.3f mean %.3f max %.3f ns, skew with them %.3f ns" $macro_count $macro_low $macro_mean $macro_high $all_skew]
      say "FIGURE flat_${clock}_sram_pins_${corner} $macro_count"
      say "FIGURE flat_${clock}_sram_mean_${corner}_ns [format %.3f $macro_mean]"
    } else {
      say "  SRAM clock pins 0"
    }
    say "FIGURE flat_${clock}_registers_${corner} $count"
    say "FIGURE flat_${clock}_insertion_${corner}_ns [format %.3f $all_high]"
    say "FIGURE flat_${clock}_insertion_late_${corner}_ns [format %.3f $all_late]"
    say "FIGURE flat_${clock}_insertion_min_${corner}_ns [format %.3f $low]"
    say "FIGURE flat_${clock}_insertion_mean_${corner}_ns [format %.3f $mean]"
    say "FIGURE flat_${clock}_skew_${corner}_ns [format %.3f $skew]"
    say "FIGURE flat_${clock}_skew_with_sram_${corner}_ns [format %.3f $all_skew]"
    if {$all_high > $insertion_limit} {
      lappend failures [format "%s insertion delay %.3f ns over %.1f ns" $clock $all_high $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend failures [format "%s skew %.3f ns over %.1f ns" $clock $skew $skew_limit]
    }
  }

  # SRAM LEAD
  # Each SRAM is clocked ahead of the registers that take its read data straight from its outputs, by
  # 0.3 to 0.5 ns at the slow corner. The fast corner is reported only.
  say ""
  foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    set macro_clocks [get_pins -of_objects $macro -filter "is_register_clock"]
    set outputs [get_nets -of_objects [get_pins -of_objects $macro -filter "direction == output"]]
    set readers [get_cells -of_objects [get_pins -of_objects $outputs -filter "direction == input"]]
    set reader_clocks [get_pins -of_objects $readers -filter "is_register_clock"]
    if {![llength $macro_clocks] || ![llength $reader_clocks]} {
      error "[get_full_name $macro] has no clock pin or no register behind its outputs"
    }
    set macro_time [expr {[tcl::mathop::+ {*}[lmap pin $macro_clocks {lindex [latency $pin] 0}]] / [llength $macro_clocks]}]
    set reader_time [expr {[tcl::mathop::+ {*}[lmap pin $reader_clocks {lindex [latency $pin] 0}]] / [llength $reader_clocks]}]
    set lead [expr {$reader_time - $macro_time}]
    say [format "  %s clocked %.3f ns, its %d read registers %.3f ns, lead %.3f ns" [get_full_name $macro] $macro_time \
      [llength $reader_clocks] $reader_time $lead]
    if {$corner eq "slow" && ($lead < 0.3 || $lead > 0.5)} {
      lappend failures [format "%s leads its read registers by %.3f ns, not 0.3 to 0.5 ns" [get_full_name $macro] $lead]
    }
  }

  set offset [expr {[dict get $means axi_aclk] - [dict get $means clk]}]
  say ""
  say [format "mean arrival of axi_aclk registers less that of clk registers: %.3f ns" $offset]
  say "FIGURE flat_axi_aclk_offset_${corner}_ns [format %.3f $offset]"
} message]

say ""
if {$status} {
  say "FAIL  flat clock $mode $corner: $message"
  exit 1
}
foreach failure $failures {
  say "FAIL  flat clock $mode $corner: $failure"
}
if {[llength $failures]} {
  exit 1
}
say "PASS  flat clock $mode $corner"
exit 0
