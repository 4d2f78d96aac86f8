set ::clock_tree_built 1
set stage_input 6_final.odb
source flow/scripts/open.tcl
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# The estimate from the saved guides sets up the global router, whose lengths are read below. The SPEF
# read after it replaces the estimate's parasitics.
estimate_parasitics -global_routing

# EXTRACTED PARASITICS
# The SPEF comes from the final stage's OpenRCX run with the kit's rules, at the slow corner with its
# capacitance 12 % up, as sign-off reads it for setup. The stage estimates stand in for that extraction,
# and the nominal one left every wire's capacitance 12 % low against it. It is read rather than extracted
# again, because extraction changes the routed wires in memory, and their lengths are read below.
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

# LAYERS
set routing {}
set cuts {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    lappend routing [$layer getNumber] [$layer getName]
  } elseif {[$layer getType] eq "CUT" && [llength $routing] > 0} {
    lappend cuts [$layer getNumber] [$layer getName]
  }
}

# NETS
set scene [sta::find_scene slow]
set output $::env(RC_FIT_DIR)/net_rc.csv
set stream [open $output w]
set header {net type pins pin_cap_ff wire_cap_ff resistance_ohm}
foreach {number name} $routing {
  lappend header ${name}_um
}
foreach {number name} $cuts {
  lappend header ${name}_count
}
puts $stream [join $header ,]

set written 0
set unannotated 0
set unguided 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  set type [$db_net getSigType]
  if {$type ni {SIGNAL CLOCK} || [$db_net getWire] eq "NULL"} {
    continue
  }
  set wire_cap [$net wire_capacitance $scene max]
  set resistance [rsz::sum_parasitic_network_resist $net]
  if {$wire_cap == 0.0} {
    incr unannotated
    continue
  }
  set pins [expr {[$db_net getITermCount] + [$db_net getBTermCount]}]
  set row [list [get_full_name $net] [string tolower $type] $pins \
    [format %.4f [expr {[$net pin_capacitance $scene max] * 1e15}]] [format %.4f [expr {$wire_cap * 1e15}]] \
    [format %.3f $resistance]]
  # Lengths are the global router's, since the estimate multiplies the layer RC by those. Its guides
  # cover whole gcells and read Metal2 two thirds longer than the routed wire. Via counts are the router's
  # own.
  set guides [grt::route_layer_lengths $db_net]
  set routed [drt::route_layer_lengths [$db_net getWire]]
  foreach {number name} $routing {
    lappend row [format %.3f [ord::dbu_to_microns [lindex $guides $number]]]
  }
  foreach {number name} $cuts {
    lappend row [lindex $routed $number]
  }
  if {[tcl::mathop::+ {*}[lmap {number name} $routing {lindex $guides $number}]] == 0} {
    incr unguided
  }
  puts $stream [join $row ,]
  incr written
}
close $stream

puts "routed signal and clock nets written: $written, without extracted capacitance: $unannotated, without guides: $unguided"
if {$unguided > $written / 100} {
  error "6_final.odb keeps no global routing guides for $unguided nets"
}
if {$written == 0 || $unannotated > 0} {
  error "6_final_slow.spef does not cover the routed nets of 6_final.odb"
}
