# SPARE CELLS
# Clusters of spare cells stand on a grid over the rows, for a later metal-only change. Every gate input
# is tied, and the gates and their tie cells are dont_touch. The spare flop is a scan flop with data tied
# low, reset tied inactive and its clock pin on the gated clock net of the nearest register behind a clock
# gate, so that scan stitching puts it on a chain and the tree builder serves it like its neighbours. It
# is not dont_touch, since the tree builder stops on a dont_touch sink. The ungated nets serve only the
# port registers along the edges, and a spare flop on one stretched its tree: in the partition it came
# 0.4 ns after the mean.
set spare_gates {sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_2 sg13g2_inv_2 sg13g2_buf_2 sg13g2_mux2_1 sg13g2_a21o_2}
set spare_flop sg13g2_sdfrbpq_1
set spare_pitch [expr {round([dict get {lpd_partition 180.0 lpd_top 250.0} $design] * $dbu)}]

set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set core [$block getCoreArea]

# CLUSTER WIDTH
# Gates, flop and the two tie cells side by side in one row
set cluster_masters [concat sg13g2_tielo sg13g2_tiehi $spare_gates $spare_flop]
set cluster_width 0
foreach name $cluster_masters {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name for the spare cells"
  }
  incr cluster_width [$master getWidth]
}

# FREE ROW SPANS
# A cluster needs one row segment that holds it whole, with no blockage and no fixed cell over it, and it
# keeps 30 um from every macro. The rows in front of an SRAM's pins take its read registers, input diodes
# and hold cells, and those above a partition the top's diodes and broadcast registers.
set row_spans [dict create]
set row_orient [dict create]
foreach row $rows {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}
proc corners {box {margin 0}} {
  return [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] \
    [expr {[$box yMax] + $margin}]]
}
set blocked {}
foreach blockage [$block getBlockages] {
  lappend blocked [corners [$blockage getBBox]]
}
set macro_margin [expr {round(30.0 * $dbu)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend blocked [corners $box $macro_margin]
  } elseif {[$inst getPlacementStatus] eq "FIRM"} {
    lappend blocked [corners $box]
  }
}
proc cluster_fits {x y} {
  if {![dict exists $::row_spans $y]} {
    return 0
  }
  set fits 0
  foreach span [dict get $::row_spans $y] {
    lassign $span x_min x_max
    if {$x >= $x_min && $x + $::cluster_width <= $x_max} {
      set fits 1
    }
  }
  foreach box $::blocked {
    lassign $box x_low y_low x_high y_high
    if {$x < $x_high && $x + $::cluster_width > $x_low && $y < $y_high && $y + $::row_height > $y_low} {
      return 0
    }
  }
  return $fits
}

# REGISTERS FOR THE CLOCK
proc gated {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match sg13g2_*lgcp* [[[$driver getInst] getMaster] getName]]}]
}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![string match sg13g2_*df* [$master getName]] || ![gated [$clock getNet]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend registers [list $x $y [$clock getNet]]
}
if {[llength $registers] == 0} {
  error "no placed register on a gated clock to clock the spare flops from"
}

proc spare_inst {name master_name x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] $name]
  $inst setOrient [dict get $::row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

# GRID
# Points stand half a pitch in from the core's corner. A point whose row segment cannot hold the cluster
# moves along its row, then to the rows above and below, by up to a quarter pitch.
set spares {}
set untouched {}
set spare_count 0
set skipped 0
set search [expr {$spare_pitch / 4}]
for {set grid_y [expr {[$core yMin] + $spare_pitch / 2}]} {$grid_y < [$core yMax]} {incr grid_y $spare_pitch} {
  for {set grid_x [expr {[$core xMin] + $spare_pitch / 2}]} {$grid_x < [$core xMax]} {incr grid_x $spare_pitch} {
    set row_y [expr {[$core yMin] + $row_height * (($grid_y - [$core yMin]) / $row_height)}]
    set site_x [expr {[$core xMin] + $site_width * (($grid_x - [$core xMin]) / $site_width)}]
    set found 0
    for {set dy 0} {$dy <= $search && !$found} {incr dy $row_height} {
      foreach y [list [expr {$row_y + $dy}] [expr {$row_y - $dy}]] {
        for {set dx 0} {$dx <= $search && !$found} {incr dx $site_width} {
          foreach x [list [expr {$site_x + $dx}] [expr {$site_x - $dx}]] {
            if {[cluster_fits $x $y]} {
              set found 1
              set cluster_x $x
              set cluster_y $y
              break
            }
          }
        }
        if {$found} {
          break
        }
      }
    }
    if {!$found} {
      incr skipped
      continue
    }

    # CLUSTER
    set index [incr spare_count]
    set x $cluster_x
    # Nets and cells need names of their own, since a netlist reader takes them from one name space.
    set low_net [odb::dbNet_create $block spare${index}_low]
    set high_net [odb::dbNet_create $block spare${index}_high]
    set low [spare_inst spare${index}_tielo sg13g2_tielo $x $cluster_y]
    [$low findITerm L_LO] connect $low_net
    incr x [[$low getMaster] getWidth]
    set high [spare_inst spare${index}_tiehi sg13g2_tiehi $x $cluster_y]
    [$high findITerm L_HI] connect $high_net
    incr x [[$high getMaster] getWidth]
    lappend untouched $low $high

    # Inputs of the simple gates go low, those of the multiplexer and the AND-OR gate high, so that no
    # tie cell drives over eight pins.
    set gate_number 0
    foreach name $spare_gates {
      set gate [spare_inst spare${index}_gate[incr gate_number]_[string range $name 7 end] $name $x $cluster_y]
      set tie [expr {[string match *mux* $name] || [string match *a21o* $name] ? $high_net : $low_net}]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie
        }
      }
      lappend untouched $gate
      incr x [[$gate getMaster] getWidth]
    }

    set flop [spare_inst spare${index}_flop $spare_flop $x $cluster_y]
    [$flop findITerm D] connect $low_net
    [$flop findITerm RESET_B] connect $high_net
    set nearest ""
    foreach register $registers {
      lassign $register register_x register_y net
      set distance [expr {abs($register_x - $x) + abs($register_y - $cluster_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $net
        set nearest_distance $distance
      }
    }
    [$flop findITerm CLK] connect $nearest
    lappend spares $flop
    puts [format "spare cluster %d at %.2f %.2f, flop on %s" $index [expr {$cluster_x / double($dbu)}] \
      [expr {$cluster_y / double($dbu)}] [$nearest getName]]
  }
}

# A dont_touch cell takes no new connection, so the supplies are joined first.
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}

set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare* [$inst getName]]} {
    set spare_area [expr {$spare_area + [[$inst getMaster] getArea] / double($dbu * $dbu)}]
  }
}
set report [open $reports/3_spares.txt w]
puts $report "spare_clusters $spare_count (pitch [expr {$spare_pitch / double($dbu)}] um, $skipped grid points without room)"
puts $report "spare_cells [expr {$spare_count * [llength $cluster_masters]}] ([llength $spare_gates] gates, 1 flop and 2 tie cells a cluster)"
puts $report "spare_area_um2 [format %.0f $spare_area]"
puts $report "cluster [join $cluster_masters { }]"
puts $report "# instance master x_um y_um"
foreach inst [$block getInsts] {
  if {[string match spare* [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $report [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
close $report
puts [join [lrange [split [read [open $reports/3_spares.txt]] "\n"] 0 3] "\n"]
