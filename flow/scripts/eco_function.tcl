set ::clock_tree_built 1
set source $::env(ECO_FROM)
set result $::env(ECO_TO)
set stage_input $source.odb
source flow/scripts/open.tcl
set db [ord::get_db]
set_propagated_clock [all_clocks]

# PARASITICS
# Nets routed into the finished block detour more than the flow's own nets, for which the signal wire
# RC was fitted. On the first round of a trial, the extracted wire load of the 1,156 nets driven by new
# cells was 1.30 times their placement estimate in sum (median 1.36), so the estimates of this stage use
# 1.3 times the fitted resistance and capacitance per micron.
set wire_factor 1.3
regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} [read [open $::env(TECH)/layer_rc.tcl]] -> wire_r wire_c
set_wire_rc -signal -resistance [expr {$wire_r * $wire_factor}] -capacitance [expr {$wire_c * $wire_factor}]

# The start database's own extraction for each corner. New nets have none until the next round.
read_spef -corner slow $build/${source}_slow.spef
read_spef -corner fast $build/${source}_fast.spef
read_sdc $::env(SDC)

# ECO CELLS
# Cells added by an earlier round may still be repaired in this one.
set added {}
if {[file exists $build/${source}_cells.txt]} {
  foreach name [split [string trim [read [open $build/${source}_cells.txt]]] "\n"] {
    lappend added [$block findInst $name]
  }
}

# START STATE
# Every cell of the start database is locked in legalization, so that only the cells that this stage
# adds are placed.
remove_fillers
set placed [dict create]
set earlier [dict create]
foreach inst $added {
  dict set earlier $inst 1
}
set start_state [dict create]
foreach inst [$block getInsts] {
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  dict set start_state $inst $state
  if {![dict exists $earlier $inst]} {
    dict set placed $inst $state
  }
}
set touched [dict create]
global_route -start_incremental

proc legalize_new_cells {} {
  dict for {inst state} $::placed {
    if {[lindex $state 2] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst state} $::placed {
    if {[lindex $state 2] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# CONE EDITS
# The first round copies the fan-in cone of every changed register from the new revision's netlist and
# joins it to the registers, ports and macros that the cone reads. The register's old cone is swept where
# nothing else reads it.
set removed 0
source $::env(ECO_CONES)
if {$::env(ECO_ROUND) == 1} {
  set nets [dict create]
  foreach {key name} $eco_nets {
    dict set nets $key [odb::dbNet_create $block $name]
  }
  # Each register, port or macro output that a cone reads drives it through a buffer of its own, placed
  # at the driver. The start net so gains one short branch, and every net of the cone can be repaired.
  set positions [dict create]
  set leaf_count 0
  foreach {key leaf} $eco_leaves {
    lassign $leaf kind name pin
    if {$kind eq "pin"} {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
        error "ECO: cone input $name/$pin is not in the start database"
      }
      set net [[$inst findITerm $pin] getNet]
      set driver $inst
    } else {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "ECO: cone input port $name is not in the start database"
      }
      # A port's own buffer drives the logic behind it.
      set net [$bterm getNet]
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
          set driver [$iterm getInst]
          set net [[$driver findITerm X] getNet]
        }
      }
      if {$driver eq "NULL"} {
        error "ECO: cone input port $name has no port buffer"
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] ${eco_prefix}input$leaf_count]
    set output [odb::dbNet_create $block ${eco_prefix}input${leaf_count}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    dict set positions $buffer [$driver getLocation]
    lappend added $buffer
    dict set nets $key $output
    incr leaf_count
  }
  foreach key $eco_constants {
    set value [string index $key end]
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set tie [odb::dbInst_create $block [$db findMaster $master] ${eco_prefix}tie$value]
    set net [odb::dbNet_create $block ${eco_prefix}const$value]
    [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
    lappend added $tie
    dict set nets $key $net
  }

  foreach cell $eco_cells {
    lassign $cell name master pins
    set unit [file dirname $name]
    set leaf [file tail $name]
    set inst_name [expr {$unit eq "." ? "$eco_prefix$leaf" : "$unit/$eco_prefix$leaf"}]
    set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
    foreach {pin key} $pins {
      [$inst findITerm $pin] connect [dict get $nets $key]
    }
    lappend added $inst
  }

  set orphans {}
  foreach endpoint $eco_endpoints {
    lassign $endpoint name pin key
    set iterm [[$block findInst $name] findITerm $pin]
    lappend orphans [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $nets $key]
  }

  # SWEEP
  # A net that nothing reads any more loses its driver, and the driver's inputs are looked at in turn.
  # Registers, macros and the clock tree are never swept.
  set boundary {^(sg13g2_(s?dfrbpq?|sdfbbp|dlh|dll|s?lgcp)\w*|RM_\w+|lpd_partition)$}
  set swept [dict create]
  while {[llength $orphans] > 0} {
    set net [lindex $orphans end]
    set orphans [lrange $orphans 0 end-1]
    if {[dict exists $swept $net] || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      dict set touched $net 1
      continue
    }
    if {[$net getSigType] eq "CLOCK" || ($driver ne "NULL" && [regexp $boundary [[$driver getMaster] getName]])} {
      continue
    }
    if {$driver ne "NULL"} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend orphans [$iterm getNet]
        }
      }
      dict unset placed $driver
      dict unset start_state $driver
      odb::dbInst_destroy $driver
      incr removed
    }
    dict unset touched $net
    dict set swept $net 1
    odb::dbNet_destroy $net
  }
  puts "ECO: [llength $added] cells copied from the new netlist, $removed cells swept"

  # FANOUT
  # A start net over the library's fanout limit of 8 with its input buffer hands that buffer and its old
  # load with the most setup slack to a second buffer. The start cells are never resized, so the start
  # net's driver could not take the ninth load.
  set max_fanout 8
  set buffers [lrange $added 0 [expr {$leaf_count - 1}]]
  set handed 0
  foreach buffer $buffers {
    set net [[$buffer findITerm A] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $max_fanout} {
      continue
    }
    set moved NULL
    set best_slack -1e30
    foreach iterm $loads {
      if {![dict exists $placed [$iterm getInst]]} {
        continue
      }
      set slack [get_property [get_pins [$iterm getName]] slack_max]
      if {$slack eq "" || $slack eq "INF"} {
        set slack 1e30
      }
      if {$slack > $best_slack} {
        set best_slack $slack
        set moved $iterm
      }
    }
    if {$moved eq "NULL"} {
      error "ECO: [$net getName] has [llength $loads] loads and none of a start cell"
    }
    set hand [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] ${eco_prefix}fanout$handed]
    set hand_net [odb::dbNet_create $block ${eco_prefix}fanout${handed}_net]
    [$hand findITerm A] connect $net
    [$hand findITerm X] connect $hand_net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $hand_net
    $moved disconnect
    $moved connect $hand_net
    dict set positions $hand [dict get $positions $buffer]
    lappend added $hand
    lappend buffers $hand
    dict set touched $net 1
    incr handed
    puts "ECO: [$net getName] had [llength $loads] loads, [[$moved getInst] getName] moved behind [$hand getName]"
  }

  # PLACEMENT
  # A cone's cells start at the mean place of the registers that they feed, so that each cone stays by
  # its registers and only the buffered inputs run far.
  set cone [dict create]
  foreach inst $added {
    if {[lsearch -exact $buffers $inst] < 0} {
      dict set cone $inst {}
    }
  }
  foreach endpoint $eco_endpoints {
    set location [[$block findInst [lindex $endpoint 0]] getLocation]
    set work [list [dict get $nets [lindex $endpoint 2]]]
    set visited [dict create]
    while {[llength $work] > 0} {
      set net [lindex $work end]
      set work [lrange $work 0 end-1]
      if {[dict exists $visited $net]} {
        continue
      }
      dict set visited $net 1
      foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {![$iterm isOutputSignal] || ![dict exists $cone $driver]} {
          continue
        }
        dict lappend cone $driver $location
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend work [$input getNet]
          }
        }
      }
    }
  }
  dict for {inst locations} $cone {
    if {[llength $locations] == 0} {
      error "ECO: [$inst getName] feeds no changed register"
    }
    set xs [lmap location $locations {lindex $location 0}]
    set ys [lmap location $locations {lindex $location 1}]
    dict set positions $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
  }
  # An input buffer far from the cells that it drives gets a second buffer by those cells. Without it,
  # global placement drew the cone's gates toward the distant drivers, and a chain of small gates spread
  # over the 1 mm from the spacing registers to the laser port register.
  set far_distance [expr {200 * [$block getDbUnitsPerMicron]}]
  set far_count 0
  foreach buffer [lrange $buffers 0 [expr {$leaf_count - 1}]] {
    set output [[$buffer findITerm X] getNet]
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [dict exists $cone [$iterm getInst]]} {
        lappend loads $iterm
        lassign [dict get $positions [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [dict get $positions $buffer] buffer_x buffer_y
    if {abs($x - $buffer_x) + abs($y - $buffer_y) <= $far_distance} {
      continue
    }
    set far [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] ${eco_prefix}far$far_count]
    set far_net [odb::dbNet_create $block ${eco_prefix}far${far_count}_net]
    [$far findITerm A] connect $output
    [$far findITerm X] connect $far_net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $far_net
    }
    dict set positions $far [list $x $y]
    lappend added $far
    lappend buffers $far
    incr far_count
  }
  puts "ECO: $far_count input buffers got a second buffer by their loads"

  foreach inst $added {
    $inst setLocation {*}[dict get $positions $inst]
    $inst setPlacementStatus PLACED
  }

  # Legalized from there, the cones sat in dense clusters by their registers, and detailed routing still
  # had over 1,200 violations after five iterations. Global placement of the cones' cells alone, with
  # every start cell locked, spreads them into the free sites around. The buffers stay where they were
  # put until legalization: with the second buffers free, global placement drew them back toward the
  # distant drivers and the multiplexer chain with them, and with the buffers legalized first, the
  # cones' cells found no room by them and spread further. Each new cell keeps a free site on either
  # side, and the target density is 0.6: at 0.75 without padding the spacing multiplexer filled the
  # rows by the laser port register to 0.85 of their area, and detailed routing spent most of an hour
  # on a few dozen violations there.
  dict for {inst state} $placed {
    if {[lindex $state 2] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  foreach buffer $buffers {
    $buffer setPlacementStatus LOCKED
  }
  set padded {}
  foreach inst $added {
    lappend padded [$inst getName]
  }
  set_placement_padding -instances [get_cells $padded] -left 1 -right 1
  global_placement -skip_initial_place -density 0.6
  foreach buffer $buffers {
    $buffer setPlacementStatus PLACED
  }
  legalize_new_cells
  global_connect
}

# TIMING REPAIR
# Only what this stage added may change. Start cells and their nets are kept, except the changed
# registers, so that hold repair can put delay cells before their data pins; the check below stops the
# stage if one of them was resized.
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    unset_dont_touch [get_nets [$net getName]]
  }
}
set repairable [dict create]
foreach inst $added {
  dict set repairable $inst 1
}
foreach endpoint $eco_endpoints {
  dict set repairable [$block findInst [lindex $endpoint 0]] 1
}
foreach inst [dict keys $repairable] {
  unset_dont_touch [get_cells [$inst getName]]
}
foreach inst [dict keys $repairable] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set inside 1
    foreach other [$net getITerms] {
      if {![dict exists $repairable [$other getInst]]} {
        set inside 0
      }
    }
    if {$inside && [llength [$net getBTerms]] == 0} {
      unset_dont_touch [get_nets [$net getName]]
    }
  }
}
# The first round's new nets have no extraction yet, so that round repairs on placement estimates, in an
# incremental routing session of its own. Repairs after legalization in the same session as the edits
# stopped global routing with a crash in updateDirtyRoutes, twice.
# The second round keeps the extraction on every net that it does not change, and estimates the nets
# that it changes from placement too. On a routed design repair_timing would read those from the
# global routes, and the first round's guides of a start net that gained a buffer do not reach all its
# pins, which stopped a trial with RSZ-0074.
global_route -end_incremental
estimate_parasitics -placement
if {$::env(ECO_ROUND) == 2} {
  read_spef -corner slow $build/${source}_slow.spef
  read_spef -corner fast $build/${source}_fast.spef
  est::set_parasitics_src placement
  rename design_is_routed design_is_routed_checked
  proc design_is_routed {args} {
    return 0
  }
}
global_route -start_incremental
# The block's worst slack sits at start paths that placement estimates read worse than extraction, so
# the changed registers are reported apart.
proc report_endpoint_slack {} {
  set worst 1e30
  set worst_name ""
  foreach endpoint $::eco_endpoints {
    set name [lindex $endpoint 0]/[lindex $endpoint 1]
    set slack [get_property [get_pins $name] slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
      set worst_name $name
    }
  }
  puts "ECO: worst setup slack of the changed registers [format %.3f $worst] at $worst_name"
  return $worst
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set start_slack [report_endpoint_slack]
# On extraction, the second round keeps a smaller slew and load margin, for the same reason.
if {$::env(ECO_ROUND) == 1} {
  repair_design -slew_margin 40 -cap_margin 20
} else {
  repair_design -slew_margin 10 -cap_margin 10
}
# Both rounds repair to a margin of 0.5 ns. Placement estimates read the new cones' long inputs lighter
# than extraction did, and on a trial the second round's repair to 0.15 ns on extraction came out at
# -0.302 ns once its nets were routed again. The cones had 1.7 ns to spare in revision 1. The second
# round repairs setup only where the first round's extraction misses, since each change costs another
# routing pass of about half an hour.
if {$::env(ECO_ROUND) == 1 || $start_slack < 0} {
  repair_timing -setup -setup_margin 0.5
}
unset_case_analysis [get_ports {scan_enable test_mode}]
set delay_cells [get_lib_cells */sg13g2_dlygate*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0.05
set_dont_use $delay_cells
read_sdc $::env(SDC)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_endpoint_slack
if {$::env(ECO_ROUND) == 2} {
  rename design_is_routed {}
  rename design_is_routed_checked design_is_routed
}

legalize_new_cells

# ROUTING
# Each net on a pin of a cell that is new, resized or moved in this round, and each net that lost a load,
# is routed again.
set new_cells 0
set cells_file [open $build/${result}_cells.txt w]
foreach inst $added {
  puts $cells_file [$inst getName]
}
foreach inst [$block getInsts] {
  if {[dict exists $start_state $inst]} {
    set same [expr {[lrange [dict get $start_state $inst] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]}]
    if {!$same && [dict exists $placed $inst]} {
      error "ECO: start cell [$inst getName] was moved or resized"
    }
    if {$same} {
      continue
    }
  }
  incr new_cells
  if {[lsearch -exact $added $inst] < 0} {
    puts $cells_file [$inst getName]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $cells_file
puts "ECO: $new_cells cells added, $removed cells removed, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/${result}_congestion.rpt
# Detailed routing runs its first passes over the whole block even for a few nets, so a round that
# changed nothing skips it.
if {[dict size $touched] > 0} {
  detailed_route -output_drc $reports/${result}_drc.rpt -verbose 1
}

# ANTENNAS
# Diodes go on the violating nets, which may be nets that timing repair had to keep.
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/${result}_eco_antennas.rpt] > 0} {incr round} {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $reports/${result}_drc.rpt -verbose 1
}

# FILL
# The buffers that stood locked through global placement may sit without their padding, and fill may
# take the gaps, so the padding ends here.
if {[info exists padded]} {
  set_placement_padding -instances [get_cells $padded] -left 0 -right 0
}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_antennas -report_file $reports/${result}_antennas.rpt

# VIEWS
write_db $build/$result.odb
write_def $build/$result.def
write_verilog -remove_cells $fill_cells $build/$result.v
