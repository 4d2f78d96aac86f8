set design $::env(DESIGN)
set build $::env(BUILD)
set views $::env(VIEWS)
file mkdir $views

# LIBRARIES
# A Liberty view gets a session with its own corner alone, since with several corners loaded the fast view
# gets the slow clock-to-output. The layout views read the slow corner.
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
define_corners $corner
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $build/6_final.odb

# LAYOUT VIEWS
# The netlist leaves out fill cells and power pins, as the final netlist of the flow does. The partition
# hands off the LEF of its abstract views, so it writes the netlist alone.
if {![info exists ::env(CORNER)]} {
  if {$::env(WRITE_LEF)} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
  }
  set fill_cells [lmap cell [get_lib_cells */sg13g2_fill_*] {get_name $cell}]
  write_verilog -remove_cells $fill_cells $views/$design.v
  exit
}

# PARASITICS
# Each timing corner reads its own extraction, the nominal one at the typical corner.
set spef $build/6_final_$::env(CORNER).spef
if {$::env(CORNER) eq "typ"} {
  set spef $build/6_final.spef
}
read_spef $spef
report_parasitic_annotation

# CONSTRAINTS
# Port delays count from the built tree's mean register arrival, as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# A driving cell on a clock port would be counted into every arc of the model, and the integrating
# level drives that pin with its own tree. Stop rather than write such a view.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set written $views/${design}_$corner.constraints.sdc
write_sdc -no_timestamp $written
set handle [open $written]
set driven {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_driving_cell .*\[get_ports \{?([^\}\]]*)\}?\]} $line -> ports]} {
    foreach port $ports {
      if {$port in $clock_ports} {
        lappend driven $port
      }
    }
  }
}
close $handle
file delete $written
if {[llength $driven]} {
  error "$::env(SDC) sets a driving cell on the clock ports [lsort -unique $driven] with LPD_TIMING_VIEWS=1"
}

# TIMING MODEL
# The model counts source latency into its arcs, and the integrating level's tree supplies that.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
