set corner $::env(CORNER)
set build $::env(BUILD)
set abstract $build/abstract
file mkdir $abstract

# One corner a session: with both loaded, the fast view gets the slow clock-to-output.
define_corners $corner
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $build/$::env(VIEW_SOURCE).odb

source $::env(TECH)/layer_rc.tcl

# PARASITICS
# A routed database comes with its extracted SPEF for each corner, the nominal one for the typical corner.
# An earlier database is estimated from its placement.
set spef $build/$::env(VIEW_SOURCE)_$corner.spef
if {$corner eq "typ"} {
  set spef $build/$::env(VIEW_SOURCE).spef
}
set routed [file exists $spef]
if {$routed} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
puts "parasitics of $::env(VIEW_SOURCE) from [expr {$routed ? $spef : "placement"}]"

# The views carry the built tree's latency, so the SDC is read with propagated clocks and port delays
# from the registers' mean arrival. LPD_TIMING_VIEWS leaves the clock port undriven.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The model counts source latency into its arcs, and the top's tree supplies that.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN)_$corner $abstract/$::env(DESIGN)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract/$::env(DESIGN).lef

  # PIN LOADS
  # The LEF writer leaves out the gate and diffusion area behind each pin, so the top's antenna repair
  # could not see the partition's gates; two on top nets failed the kit's antenna deck. abstract.sh adds
  # them to the LEF from this table (flow/scripts/lef_antenna.py).
  set pin_loads [open $abstract/pin_loads.tsv w]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      puts $pin_loads [join [list [$bterm getName] [$bterm getIoType] [[[$iterm getInst] getMaster] getName] \
        [[$iterm getMTerm] getName] [[$iterm getMTerm] getIoType]] "\t"]
    }
  }
  close $pin_loads

  # CLOCK SUMMARY
  # The view gives only the earliest and latest path behind the clock pin, and the earliest is an SRAM's
  # early clock. The top aligns its own registers with the mean of the registers here.
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {![$master isBlock] && ![string match *lgcp* [$master getName]]} {
      lappend latencies [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $latencies] == 0} {
    error "no register behind the clock pin"
  }
  set summary [open $abstract/$::env(DESIGN)_clock.txt w]
  puts $summary [format "registers %d" [llength $latencies]]
  puts $summary [format "latency_min_ns %.4f" [tcl::mathfunc::min {*}$latencies]]
  puts $summary [format "latency_mean_ns %.4f" [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
  puts $summary [format "latency_max_ns %.4f" [tcl::mathfunc::max {*}$latencies]]
  close $summary
}

# DERATES ON THE CHECKS
# write_timing_model leaves the SDC's derates out, and the top derates the views' delay arcs but not
# their checks. An input's setup and hold checks then read optimistic against flat timing, by about
# 0.12 ns where 2.3 ns of clock path lie behind the pin (scan_in[6] failed flat by 0.124 ns while the top
# read +0.083 ns). Each input's checks take the slack that the derates cost its worst path here;
# abstract.sh adds them to the view (flow/scripts/lib_check_margins.py).
proc worst_slacks {ports} {
  set slacks [dict create]
  foreach port $ports {
    # A path end lives only until the next search, so each slack is read at once
    set pair {}
    foreach delay {max min} {
      set paths [find_timing_paths -from $port -path_delay $delay]
      lappend pair [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
    }
    dict set slacks [get_full_name $port] $pair
  }
  return $slacks
}

set inputs [all_inputs -no_clocks]
set derated [worst_slacks $inputs]
foreach kind {cell_delay net_delay} {
  set_timing_derate -early 1.0 -$kind
  set_timing_derate -late 1.0 -$kind
}
set plain [worst_slacks $inputs]
set margins [open $abstract/$::env(DESIGN)_${corner}_margins.tsv w]
set largest 0.0
dict for {port slacks} $derated {
  set margin {}
  foreach with $slacks without [dict get $plain $port] {
    lappend margin [expr {$with eq "" || $without eq "" ? 0.0 : max(0.0, $without - $with)}]
  }
  if {[lindex $margin 0] > 0.0 || [lindex $margin 1] > 0.0} {
    puts $margins [format "%s %.5f %.5f" $port {*}$margin]
    set largest [expr {max($largest, [lindex $margin 0], [lindex $margin 1])}]
  }
}
close $margins
puts [format "check margins for the derates, %s corner: largest %.3f ns" $corner $largest]
