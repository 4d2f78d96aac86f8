# TIMING AT THE SLOW CORNER, HOLD AT BOTH
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
set hold_slow [sta::time_sta_ui [sta::worst_slack_scene $slow min]]
set hold_fast [sta::time_sta_ui [sta::worst_slack_scene $fast min]]

report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports/${prefix}_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -format end \
  -digits 3 > $reports/${prefix}_setup_endpoints.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 3 \
  > $reports/${prefix}_hold.rpt
check_setup -verbose > $reports/${prefix}_check_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${prefix}_electrical.rpt

# AREA
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getArea] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      incr buffers
    }
  }
}

set report [open $reports/${prefix}.txt w]
puts $report "setup_wns_ns [format %.3f $setup_wns] (slow)"
puts $report "setup_margin_ns $::setup_margin($stage) ([expr {$setup_wns >= $::setup_margin($stage) ? "met" : "missed"}])"
puts $report "setup_tns_ns [format %.3f $setup_tns] (slow)"
puts $report "hold_wns_ns [format %.3f $hold_fast] (fast), [format %.3f $hold_slow] (slow)"
puts $report "cells $cells (of which $buffers buffers and inverters)"
puts $report "cell_area_um2 [format %.0f $cell_area]"
puts $report "macro_area_um2 [format %.0f $macro_area]"
puts $report "core_area_um2 [format %.0f $core_area]"
puts $report "utilization [format %.3f [expr {($cell_area + $macro_area) / $core_area}]]"
close $report
puts [read [open $reports/${prefix}.txt]]
