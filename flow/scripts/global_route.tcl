set ::clock_tree_built 1
set stage_input 4_cts.odb
source flow/scripts/open.tcl
set_propagated_clock [all_clocks]

# ROUTES AROUND THE MACRO STACKS
# The macros block Metal2 to Metal4 and Metal5 runs east to west, so a net with pins on both sides of a
# stack of macros must go round it through the column east of the macros. When all its pins lie west of
# the column, the global router keeps to the net's box and overflows across the macro. Such a net gets a
# buffer in the column beside the stack, which drives the pins on the far side from the driver.
set halo [expr {round(20.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] yMin] [[$inst getBBox] yMax] [[$inst getBBox] xMax]]
  }
}
set column_x [expr {[tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 2}]] + $halo}]
set stacks {}
foreach macro [lsort -integer -index 0 $macros] {
  lassign $macro bottom top
  if {[llength $stacks] > 0 && $bottom - [lindex $stacks end 1] < $halo} {
    lset stacks end 1 $top
  } else {
    lappend stacks [list $bottom $top]
  }
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set around 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set pins [lmap iterm [$net getITerms] {lrange [$iterm getAvgXY] 1 2}]
  if {[tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 0}]] >= $column_x} {
    continue
  }
  # A pin within a stack's height is a macro pin, reached from the nearer edge.
  set driver_y [lindex [$driver getAvgXY] 2]
  foreach stack $stacks {
    lassign $stack bottom top
    set middle [expr {($bottom + $top) / 2}]
    set far {}
    foreach iterm [$net getITerms] {
      if {([lindex [$iterm getAvgXY] 2] < $middle) != ($driver_y < $middle)} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    incr around
    set buffer [odb::dbInst_create $block $buffer_master around_$around]
    set far_net [odb::dbNet_create $block around_net$around]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $far_net
    foreach iterm $far {
      $iterm connect $far_net
    }
    $buffer setLocation $column_x $middle
    $buffer setPlacementStatus PLACED
    break
  }
}
puts "nets led round a macro stack: $around"
detailed_placement
check_placement -verbose

# LAYER ADJUSTMENTS
# Metal2 carries the cells' pin access and Metal3 the short hops, so the global router is kept well below
# their capacity, since crowding Metal2 slows detailed routing most. With 0.65 and 0.5 on them and 0.15
# above, about 70 gcells stayed one track over where the column meets the count band, and every
# incremental route after it ran the full overflow iterations again.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# TIMING REPAIR
# Setup is repaired to the stage margin under the functional case analysis. Hold is repaired with scan
# enable and test mode free and with the delay cells, as after the tree. Each repair is followed by an
# incremental route of the nets that it touched.
read_sdc $::env(SDC)
global_route -start_incremental
repair_design -slew_margin 40 -cap_margin 20
repair_timing -setup -setup_margin $::setup_margin(grt) -repair_tns 100
unset_case_analysis [get_ports {scan_enable test_mode}]
set delay_cells [get_lib_cells */sg13g2_dlygate*]
unset_dont_use $delay_cells
set hold_margin 0.1
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repair.rpt
read_sdc $::env(SDC)
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# FILL
# Plain fill only, since the kit's decap cells break M1.b. Placed before detailed routing, it routes clean.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
global_connect

# REPORTS
# The SDC is read again so that port delays follow the registers' mean arrival over the routed guides.
read_sdc $::env(SDC)
estimate_parasitics -global_routing
set stage grt
set prefix 5_1_grt
source flow/scripts/report_stage.tcl

write_db $build/5_1_grt.odb
