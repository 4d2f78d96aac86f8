# Clock cells and clock arrivals of the top, for its tree (cts_top.tcl) and its balance on the extracted
# wires (clock_balance_top.tcl).

# CLOCK CELLS
set tree_buffers {}
foreach line [split [read [open $::env(TECH)/clock_cells.txt]] "\n"] {
  if {[regexp {^(sg13g2_\w+)\s+buffer$} $line -> cell]} {
    lappend tree_buffers $cell
  }
}
set root_buffer [lindex $tree_buffers end]
set delay_buffer [lindex $tree_buffers 1]

# Late arrival at the slow corner, with the SDC's derates
proc arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc mean_arrival {iterms} {
  return [expr {[tcl::mathop::+ {*}[lmap iterm $iterms {arrival $iterm}]] / double([llength $iterms])}]
}

# Register clock pins of a clock, gates and macros left out
proc registers {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![string match *lgcp* [$master getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Delays loads by clock buffers ahead of them, one at a time, until the sinks' mean arrival reaches
# a target less the tolerance. The target is a command, evaluated again after each buffer, since the
# buffers move the arrivals that it reads. wires_after_change is the command that gives the new nets
# their wires: estimates before routing, none after (the new nets are a few microns long).
proc delay_until {loads sinks target name} {
  set added 0
  while {[mean_arrival $sinks] < [uplevel #0 $target] - $::tolerance && $added < 30} {
    incr added
    chain [[lindex $loads 0] getNet] $loads 1 ${name}_$added [[[lindex $loads 0] getInst] getLocation]
    uplevel #0 $::wires_after_change
    puts [format "%s: %d buffers, %.3f ns against %.3f" $name $added [mean_arrival $sinks] [uplevel #0 $target]]
  }
  return $added
}
