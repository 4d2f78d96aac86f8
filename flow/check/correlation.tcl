set build $::env(BUILD)
set stage $::env(CORRELATION_STAGE)
set output $::env(CORRELATION_OUTPUT)

# LIBRARIES
# Only the slow corner is loaded, since the targets are setup slacks there.
define_corners slow
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}

# DATABASE AND PARASITICS
# The SDC's port delays follow the registers' mean clock arrival, so it is read after the parasitics.
if {$stage eq "grt"} {
  read_db $build/5_1_grt.odb
  source $::env(TECH)/layer_rc.tcl
  estimate_parasitics -global_routing
} elseif {$stage eq "final"} {
  read_db $build/6_final.odb
  sta::redirect_string_begin
  set spef_failed [catch {read_spef $build/6_final_slow.spef} spef_error]
  set spef_messages [sta::redirect_string_end]
  puts -nonewline $spef_messages
  if {$spef_failed} {
    error $spef_error
  }
  if {[regexp -line {^.*STA-16\d\d.*$} $spef_messages line]} {
    error "6_final_slow.spef does not match 6_final.odb: $line"
  }
} else {
  error "CORRELATION_STAGE must be grt or final, not $stage"
}
report_parasitic_annotation

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(TECH)/margins.tcl

# ENDPOINTS
set core [get_clocks clk]
if {[llength $core] != 1} {
  error "no clock clk in $::env(SDC)"
}
set endpoints [sta::endpoints]
if {[llength $endpoints] == 0} {
  error "no timing endpoints"
}
set stream [open $output w]
puts $stream "# stage $stage"
puts $stream "# design $::env(DESIGN)"
puts $stream "# corner slow"
puts $stream "# period_ns [get_property $core period]"
puts $stream "# margin_ns $::setup_margin([expr {$stage eq "grt" ? "grt" : "route"}])"
set constrained 0
foreach pin $endpoints {
  set slack [get_property $pin slack_max]
  if {abs($slack) > 1e6} {
    puts $stream "[get_full_name $pin] unconstrained"
  } else {
    puts $stream "[get_full_name $pin] [format %.4f $slack]"
    incr constrained
  }
}
close $stream

puts "$stage: [llength $endpoints] endpoints, $constrained with a setup check, worst slack\
  [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, written to $output"
if {$constrained == 0} {
  error "no endpoint with a setup check"
}
