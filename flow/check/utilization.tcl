set database $::env(UTIL_ODB)
set report_file $::env(UTIL_REPORT)
file mkdir [file dirname $report_file]
set report [open $report_file w]

set passed 0
set open 0
set failed 0

proc say {text} {
  global report
  puts $text
  puts $report $text
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc area {box} {
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

# Known misses stand in signoff/pending as utilization/DESIGN/ITEM with their figure
set pending {}
if {[file readable signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^utilization/(\S+)\s+\S} $line -> item]} {
      lappend pending $item
    }
  }
  close $handle
}

proc judge {ok item text} {
  global passed open failed pending design
  set listed [expr {"$design/$item" in $pending}]
  if {$ok && !$listed} {
    say "PASS  $item: $text"
    incr passed
  } elseif {$ok} {
    say "FAIL  $item: $text, and nothing fails under utilization/$design/$item in signoff/pending: remove the row"
    incr failed
  } elseif {$listed} {
    say "OPEN  $item: $text (pending)"
    incr open
  } else {
    say "FAIL  $item: $text"
    incr failed
  }
}

set design unknown
set status [catch {

  # DATABASE
  if {![file readable $database]} {
    error "database $database not found"
  }
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    error "$database holds no block"
  }
  set design [$block getName]
  if {$design ni {lpd_partition lpd_top}} {
    error "$database holds $design, neither lpd_partition nor lpd_top"
  }
  say "database $database, design $design"

  # OUTLINE
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  set core_width [microns [$core dx]]
  set core_height [microns [$core dy]]
  set die_area [area $die]
  set core_area [area $core]
  if {$core_area <= 0} {
    error "$database has no core area"
  }

  # CELLS BY KIND
  # Fill cells are left out. Decap, antenna and tie cells count as standard cells, and the kit has no tap cell.
  set kinds {logic decap antenna tie fill}
  foreach kind $kinds {
    set count($kind) 0
    set cell_area($kind) 0.0
  }
  set sram_count 0
  set sram_area 0.0
  set partitions {}
  set partition_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {$name eq "lpd_partition"} {
      lappend partitions $inst
      set partition_area [expr {$partition_area + $size}]
      continue
    }
    if {[$master isBlock]} {
      incr sram_count
      set sram_area [expr {$sram_area + $size}]
      continue
    }
    if {![$master isCore]} {
      error "[$inst getName] is a $name of class [$master getType], neither a standard cell nor a macro"
    }
    switch -glob $name {
      sg13g2_fill_* { set kind fill }
      sg13g2_decap_* { set kind decap }
      sg13g2_antenna* { set kind antenna }
      sg13g2_tie* { set kind tie }
      default { set kind logic }
    }
    incr count($kind)
    set cell_area($kind) [expr {$cell_area($kind) + $size}]
  }
  if {$design eq "lpd_top" && [llength $partitions] != 4} {
    error "the top holds [llength $partitions] partitions, planned 4"
  }
  if {$design eq "lpd_partition" && [llength $partitions] != 0} {
    error "the partition holds an lpd_partition instance"
  }

  set standard_count 0
  set standard_area 0.0
  foreach kind {logic decap antenna tie} {
    incr standard_count $count($kind)
    set standard_area [expr {$standard_area + $cell_area($kind)}]
  }
  set macro_area [expr {$sram_area + $partition_area}]
  set utilization [expr {100.0 * ($standard_area + $macro_area) / $core_area}]

  # FIGURES
  say [format "FIGURE die_width_um %.2f" $die_width]
  say [format "FIGURE die_height_um %.2f" $die_height]
  say [format "FIGURE die_area_um2 %.0f" $die_area]
  say [format "FIGURE core_width_um %.2f" $core_width]
  say [format "FIGURE core_height_um %.2f" $core_height]
  say [format "FIGURE core_area_um2 %.0f" $core_area]
  say [format "FIGURE standard_cell_area_um2 %.0f" $standard_area]
  say [format "FIGURE standard_cells %d" $standard_count]
  foreach kind {logic decap antenna tie fill} {
    say [format "FIGURE %s_cells %d" $kind $count($kind)]
    say [format "FIGURE %s_cell_area_um2 %.0f" $kind $cell_area($kind)]
  }
  say [format "FIGURE sram_macros %d" $sram_count]
  say [format "FIGURE sram_area_um2 %.0f" $sram_area]
  if {$design eq "lpd_top"} {
    say [format "FIGURE partitions %d" [llength $partitions]]
    say [format "FIGURE partition_area_um2 %.0f" $partition_area]
  }
  say [format "FIGURE macro_area_um2 %.0f" $macro_area]
  say [format "FIGURE utilization_pct %.2f" $utilization]

  # PARTITION: 3:2 UPRIGHT AT 52%
  if {$design eq "lpd_partition"} {
    set ratio [expr {$die_height / $die_width}]
    judge [expr {abs($ratio / 1.5 - 1.0) <= 0.02}] outline \
      [format "die %.2f x %.2f um, height over width %.4f, specified 1.5 within 2%%" $die_width $die_height $ratio]
    judge [expr {abs($utilization - 52.0) <= 1.0}] utilization \
      [format "%.2f%% of the core, specified 52%% within 1 point" $utilization]
  }

  # TOP: 2:1 WITH CHANNELS OF AT MOST 30 UM
  if {$design eq "lpd_top"} {
    set ratio [expr {$die_width / $die_height}]
    judge [expr {abs($ratio / 2.0 - 1.0) <= 0.02}] outline \
      [format "die %.2f x %.2f um, width over height %.4f, specified 2.0 within 2%%" $die_width $die_height $ratio]
    say [format "      utilization %.2f%% of the core, no target at the top" $utilization]

    set row {}
    foreach inst $partitions {
      if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        error "[$inst getName] is not placed"
      }
      lappend row [list [[$inst getBBox] xMin] $inst]
    }
    set row [lsort -integer -index 0 $row]
    set widest 0.0
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      set west_box [[lindex $west 1] getBBox]
      set east_box [[lindex $east 1] getBBox]
      set overlap [expr {min([$west_box yMax], [$east_box yMax]) - max([$west_box yMin], [$east_box yMin])}]
      if {$overlap <= 0} {
        error "[[lindex $west 1] getName] and [[lindex $east 1] getName] do not face each other across a channel"
      }
      set channel [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
      set widest [expr {max($widest, $channel)}]
      judge [expr {$channel >= 0.0 && $channel <= 30.0}] channel \
        [format "%s to %s, %.2f um, specified at most 30 um" [[lindex $west 1] getName] [[lindex $east 1] getName] $channel]
    }
    say [format "FIGURE widest_channel_um %.2f" $widest]
  }
} message]

if {$status} {
  say "FAIL  run: $message"
  incr failed
}
say "utilization: $passed passed, $open open, $failed failed"
close $report
exit [expr {$failed > 0 || $status ? 1 : 0}]
