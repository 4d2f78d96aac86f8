set build $::env(FIGURES_BUILD)
set step $::env(FIGURES_STEP)
set odb $build/lpd_top/6_final.odb
set records [open $::env(FIGURES_OUT) w]

# One record a line: name, value, source
proc figure {name value source} {
  puts $::records [join [list FIGURE $name $value $source] "\t"]
  flush $::records
  puts "$name  $value  ($source)"
}

proc readable {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

proc microns {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

proc ns {value} {
  format %.3f $value
}

# Output of a command as text, with any warning or error of the command failing the session
proc quiet {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  set warnings [regexp -all -inline -line {^(?:\[WARNING|\[ERROR|Warning|Error).*$} $text]
  if {[llength $warnings]} {
    error "[llength $warnings] warnings, first: [lindex $warnings 0]"
  }
  return $text
}

# Bits of a bus as ranges (" bits 0-9, 12"), nothing for a single-bit port
proc bit_ranges {bits} {
  if {[lindex $bits 0] eq ""} {
    return ""
  }
  set bits [lsort -integer -unique $bits]
  set ranges {}
  set first [lindex $bits 0]
  set last $first
  foreach bit [concat [lrange $bits 1 end] none] {
    if {$bit ne "none" && $bit == $last + 1} {
      set last $bit
      continue
    }
    lappend ranges [expr {$first == $last ? $first : "$first-$last"}]
    set first $bit
    set last $bit
  }
  return " [expr {[llength $bits] > 1 ? "bits" : "bit"}] [join $ranges {, }]"
}

# LAYOUT
proc layout_figures {odb} {
  read_db [readable $odb]
  set block [ord::get_db_block]
  set ::dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die xMax] - [$die xMin]}]
  set height [expr {[$die yMax] - [$die yMin]}]
  figure die_size "[microns $width] x [microns $height] um" $odb
  figure die_area [format "%.0f um2" [expr {double($width) * $height / $::dbu / $::dbu}]] $odb

  # TopMetal2 straps of each supply, by their south edge
  set widths {}
  set spans {}
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
      error "no net $supply"
    }
    set edges {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
          continue
        }
        if {[$box xMax] - [$box xMin] <= [$box yMax] - [$box yMin]} {
          error "$supply has a TopMetal2 shape that does not run east to west at y [microns [$box yMin]]"
        }
        lappend edges [expr {[$box yMin] - [$die yMin]}]
        lappend widths [expr {[$box yMax] - [$box yMin]}]
        lappend spans "[microns [$box xMin]] to [microns [$box xMax]]"
      }
    }
    set edges [lsort -integer -unique $edges]
    if {[llength $edges] < 2} {
      error "$supply has [llength $edges] TopMetal2 straps"
    }
    set pitches [lsort -integer -unique [lmap low [lrange $edges 0 end-1] high [lrange $edges 1 end] {expr {$high - $low}}]]
    dict set straps $supply [list [llength $edges] [lindex $edges 0] $pitches]
  }
  set widths [lsort -integer -unique $widths]
  set spans [lsort -unique $spans]
  figure tm2_strap_width "[join [lmap strap $widths {microns $strap}] {, }] um" $odb
  figure tm2_strap_span "x [join $spans {, }] um, die [microns [$die xMin]] to [microns [$die xMax]] um" $odb
  foreach supply {VSS VDD} {
    lassign [dict get $straps $supply] count first pitches
    figure tm2_strap_count_$supply $count $odb
    figure tm2_strap_first_$supply "[microns $first] um above the south edge (lower edge)" $odb
    figure tm2_strap_pitch_$supply "[join [lmap pitch $pitches {microns $pitch}] {, }] um" $odb
  }
  set offset [expr {[lindex [dict get $straps VDD] 1] - [lindex [dict get $straps VSS] 1]}]
  figure tm2_strap_vdd_above_vss "[microns $offset] um" $odb
}

# TIMING
proc timing_figures {build odb corner} {
  set spef $build/lpd_top/6_final_$corner.spef
  if {$corner eq "typ"} {
    set spef $build/lpd_top/6_final.spef
  }
  set partition_lib $build/lpd_partition/abstract/lpd_partition_$corner.lib
  set sdc $::env(FIGURES_SDC)
  set libraries $::env([string toupper $corner]_LIBS)
  if {[lsearch -exact $libraries $partition_lib] < 0} {
    error "[string toupper $corner]_LIBS does not hold $partition_lib"
  }
  foreach path [list $odb $spef $sdc {*}$libraries] {
    readable $path
  }
  set source "$odb, $spef, $partition_lib"

  # Libraries, layout and parasitics of this corner alone, as the hand-off views are written
  define_corners $corner
  foreach lib $libraries {
    read_liberty -corner $corner $lib
  }
  read_db $odb
  quiet {read_spef $spef}

  # Every driver that has a load needs parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "report_parasitic_annotation gave no counts"
  }
  set loaded 0
  foreach {line name} [regexp -inline -all -line {^ (\S+)$} $text] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "unannotated driver $name not found"
    }
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} {
        incr loaded
        break
      }
    }
    $pins finish
  }
  if {$loaded || $partial} {
    error "$spef leaves $loaded loaded drivers without parasitics and $partial partly annotated"
  }

  # Port delays count from the built tree's mean register arrival, as in sign-off
  set ::clock_tree_built 1
  quiet {read_sdc $sdc}
  set_propagated_clock [all_clocks]

  # CLOCK LATENCY
  # The reference register is the one that the constraints count the port delays from
  foreach clock {clk axi_aclk} {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
      error "at_mean_arrival $clock found no reference register"
    }
    set reference [sta::get_full_name [lindex $words 3]]
    set pin [get_pins $reference]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *lgcp* $cell] || [string match RM_IHPSG13_* $cell] || $cell eq "lpd_partition"} {
      error "the reference register of $clock is a $cell"
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "no clock arrival at $reference"
    }
    figure clock_reference_${clock}_$corner $reference $source
    figure clock_latency_${clock}_$corner "[ns $late] ns late, [ns $early] ns early" $source
    figure clock_mean_${clock}_$corner "[ns [mean_clock_arrival $clock]] ns, midway without derate" $source
    dict set ::latency $clock $late
  }

  # PATHS BETWEEN THE CLOCKS
  foreach {from to} {axi_aclk clk clk axi_aclk} {
    foreach check {hold setup} delay {min max} {
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        error "no $check path from $from to $to"
      }
      set path [lindex $paths 0]
      figure ${check}_${from}_to_${to}_$corner [format "%+.3f ns, %s to %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] $source
    }
  }
  if {$corner ne "slow"} {
    return
  }

  # CONSTRAINTS AS APPLIED
  # The written SDC names every port with the value and clock that the constraints resolved to
  set written $::env(FIGURES_DIR)/lpd_top.func.resolved.sdc
  write_sdc -no_timestamp $written
  set handle [open $written]
  set text [read $handle]
  close $handle
  set sdc_source "$sdc, $odb"
  foreach clock [all_clocks] {
    figure clock_period_[get_name $clock] "[ns [get_property $clock period]] ns" $sdc_source
  }

  set delays [dict create]
  set bounds {}
  set loads {}
  set drivers {}
  foreach line [split [string map {"\\\n" ""} $text] "\n"] {
    if {[regexp {^set_(input|output)_delay\s+(\S+)\s.*-clock \[get_clocks \{([^\}]+)\}\].*-(min|max)\M.*\[get_ports \{([^\}]+)\}\]} \
        $line -> direction value clock side port]} {
      set bit {}
      regexp {^(.*)\[(\d+)\]$} $port -> port bit
      dict lappend delays "$port $direction" [list $side [ns $value] $clock $bit]
    } elseif {[regexp {^set_load\s.*?(\S+)\s+\[get_ports} $line -> value]} {
      lappend loads [format "%.1f fF" [expr {$value * 1000.0}]]
    } elseif {[regexp {^set_driving_cell .*-lib_cell (\S+)} $line -> cell]} {
      lappend drivers $cell
    } elseif {[regexp {^set_max_delay\s.*-from \[get_ports \{([^\}]+)\}\]\s+(\S+)$} $line -> port value]} {
      lappend bounds $port $value
    }
  }
  if {![dict size $delays]} {
    error "no port delay in $written"
  }
  dict for {key entries} $delays {
    lassign $key port direction
    set kinds [dict create]
    foreach entry [lsort -index 0 $entries] {
      lassign $entry side value clock bit
      dict lappend kinds "$side $value ns $clock" $bit
    }
    set parts [lmap {kind bits} $kinds {string cat $kind [bit_ranges $bits]}]
    figure port_delay_${port}_$direction [join $parts ", "] $sdc_source
  }
  foreach {port value} $bounds {
    set clock [lindex [lsearch -inline -index 0 [dict get $delays "$port input"] max] 2]
    set origin [mean_clock_arrival $clock]
    figure max_delay_$port "[ns $value] ns, which is [ns [expr {$value - $origin}]] ns after the $clock register mean\
 [ns $origin] ns" $sdc_source
  }
  figure output_load "[join [lsort -unique $loads] {, }]" $sdc_source
  figure input_driving_cell "[join [lsort -unique $drivers] {, }]" $sdc_source

  # An event word leaves its register the output delay ahead of the next edge. With the SoC's tree balanced
  # to the pin, it reaches the pin one latency later.
  set event_delay [lindex [lsearch -inline -index 0 [dict get $delays "event_valid output"] max] 1]
  set period [get_property [get_clocks clk] period]
  figure event_word_at_pin_slow "[ns [expr {$period - $event_delay + [dict get $::latency clk]}]] ns after the clk pin's edge,\
 tree balanced to the pin ([ns $period] - [ns $event_delay] + [ns [dict get $::latency clk]])" $source
}

if {[catch {
  if {$step eq "layout"} {
    layout_figures $odb
  } else {
    timing_figures $build $odb $step
  }
} message]} {
  puts $records [join [list ERROR [string map {"\t" " " "\n" " "} $message]] "\t"]
  puts "ERROR $message"
  close $records
  exit 1
}
puts $records DONE
close $records
exit 0
