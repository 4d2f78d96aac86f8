set database build/lpd_partition/3_place.odb
if {[info exists ::env(TARGETS_ODB)]} { set database $::env(TARGETS_ODB) }
set settings_file flow/scripts/partition_outline.tcl
if {[info exists ::env(TARGETS_SETTINGS)]} { set settings_file $::env(TARGETS_SETTINGS) }

set passed 0
set open 0
set failed 0

# Known misses stand in signoff/pending as targets/ITEM with their reason
set pending {}
if {[file readable signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^targets/(\S+)\s+\S} $line -> item]} { lappend pending $item }
    }
    close $handle
}

proc judge {ok item text} {
    global passed open failed pending
    set listed [expr {$item in $pending}]
    if {$ok && !$listed} {
        puts "PASS  $item: $text"
        incr passed
    } elseif {$ok} {
        puts "FAIL  $item: $text, and nothing fails under its row targets/$item in signoff/pending: remove the row"
        incr failed
    } elseif {$listed} {
        puts "OPEN  $item: $text (pending)"
        incr open
    } else {
        puts "FAIL  $item: $text"
        incr failed
    }
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc covered_area {left bottom right top boxes} {
    set area 0.0
    foreach box $boxes {
        set width [expr {min($right, [$box xMax]) - max($left, [$box xMin])}]
        set height [expr {min($top, [$box yMax]) - max($bottom, [$box yMin])}]
        if {$width > 0 && $height > 0} { set area [expr {$area + double($width) * $height}] }
    }
    return $area
}

# The next scan flop or scan_out port that a net reaches, through buffers
proc next_link {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set buffered {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop $inst] }
                set output [$inst findITerm X]
                if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && $output ne "NULL"} {
                    lappend buffered [$output getNet]
                }
            }
        }
        set nets $buffered
    }
    return {}
}

set status [catch {

    # FLOW SETTINGS
    if {![file readable $settings_file]} { error "flow settings $settings_file not found" }
    set handle [open $settings_file]
    set text [read $handle]
    close $handle
    if {![regexp -line {^\s*set utilization\s+([0-9.]+)} $text -> planned_utilization]} {
        error "$settings_file sets no utilization"
    }
    judge [expr {abs($planned_utilization - 0.52) < 1e-6}] planned_utilization \
        "$settings_file sizes the core for $planned_utilization, planned 0.52"

    # DATABASE
    if {![file readable $database]} { error "database $database not found" }
    read_db $database
    set block [ord::get_db_block]
    if {$block eq "NULL" || $block eq ""} { error "$database holds no block" }
    set die [$block getDieArea]
    set core [$block getCoreArea]

    # OUTLINE, 3:2 UPRIGHT
    set die_width [microns [$die dx]]
    set die_height [microns [$die dy]]
    set ratio [expr {$die_height / $die_width}]
    set core_ratio [expr {double([$core dy]) / [$core dx]}]
    judge [expr {abs($ratio - 1.5) <= 0.03}] outline \
        [format "die %.1f x %.1f um, height over width %.3f (core %.3f), planned 1.5 within 2%%" \
            $die_width $die_height $ratio $core_ratio]

    # UTILIZATION
    # Placed cells are judged before the tree and repair, which add up to 10 points, so 42 to 54% stands for 52% final.
    set cell_area 0.0
    set macro_area 0.0
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            lappend macros $inst
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    judge [expr {$utilization >= 42.0 && $utilization <= 54.0}] utilization \
        [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), placed window 42 to 54%% for 52%% final" \
            $utilization $cell_area $macro_area $core_area]

    # MACRO ORIENTATION
    # Bottom to top at depth 6: candidate macro 1 faces north, candidate macro 0 faces south into the same
    # band, candidate macro 2 faces north into the count band, the count macro faces south into it. At
    # depth 4 the count macro stands third and faces north into the count band.
    set stack {}
    foreach inst $macros {
        set box [$inst getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set pin_sum 0.0
        set pin_count 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [$iterm getBBox]
            set pin_sum [expr {$pin_sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
            incr pin_count
        }
        if {$pin_count == 0} { error "macro [$inst getName] has no signal pin" }
        set facing [expr {$pin_sum / $pin_count > $middle ? "north" : "south"}]
        lappend stack [list [$box yMin] $inst $facing]
    }
    set stack [lsort -integer -index 0 $stack]
    set planned [expr {[llength $stack] == 3 ? {north south north} : {north south north south}}]
    judge [expr {[llength $stack] == [llength $planned]}] macro_count "[llength $stack] macros, planned [llength $planned]"
    foreach macro $stack facing $planned {
        if {$macro eq ""} break
        lassign $macro bottom inst found
        if {$facing eq ""} { set facing "none planned" }
        judge [expr {$found eq $facing}] macro_orientation \
            "[$inst getName] at y [format %.1f [microns $bottom]] um, [$inst getOrient], pins face $found, planned $facing"
    }

    # KEEP-OUTS
    # A halo, or rows cut back at least 2 um from every edge of the macro
    set blockages {}
    foreach blockage [$block getBlockages] { lappend blockages [$blockage getBBox] }
    set row_boxes {}
    foreach row [$block getRows] { lappend row_boxes [$row getBBox] }
    foreach macro $stack {
        set inst [lindex $macro 1]
        set box [$inst getBBox]
        set nearest ""
        foreach other $row_boxes {
            set dx [expr {max(0, max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax]))}]
            set dy [expr {max(0, max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax]))}]
            set distance [expr {max($dx, $dy)}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        set keepout [microns [expr {$nearest eq "" ? 0 : $nearest}]]
        set halo [$inst getHalo]
        if {$halo ne "NULL" && $halo ne ""} {
            set side [microns [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]]
            set keepout [expr {max($keepout, $side)}]
        }
        judge [expr {$keepout >= 2.0}] keepout [format "%s keeps cells %.2f um away" [$inst getName] $keepout]
    }

    # The gap between two macros whose pins face away from it must hold no logic.
    foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
        if {[lindex $lower 2] ne "south" || [lindex $upper 2] ne "north"} continue
        set low [[lindex $lower 1] getBBox]
        set high [[lindex $upper 1] getBBox]
        set left [expr {max([$low xMin], [$high xMin])}]
        set right [expr {min([$low xMax], [$high xMax])}]
        set gap_area [expr {double($right - $left) * ([$high yMin] - [$low yMax])}]
        if {$gap_area <= 0} continue
        set share [expr {100.0 * [covered_area $left [$low yMax] $right [$high yMin] $blockages] / $gap_area}]
        judge [expr {$share >= 95.0}] macro_gap \
            [format "between %s and %s, %.1f um high, %.0f%% under placement blockages" \
                [[lindex $lower 1] getName] [[lindex $upper 1] getName] [microns [expr {[$high yMin] - [$low yMax]}]] $share]
    }

    # PIN SIDES
    # Photon pins on the south edge, every other signal pin on the north edge
    set wrong {}
    set signal_pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set box [$bterm getBBox]
        if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            lappend wrong "$name unplaced"
            continue
        }
        incr signal_pins
        if {[string match photon_* $name]} {
            if {[$box yMin] != [$die yMin]} { lappend wrong "$name not south" }
        } elseif {[$box yMax] != [$die yMax]} {
            lappend wrong "$name not north"
        }
    }
    judge [expr {$signal_pins > 0 && [llength $wrong] == 0}] pin_sides \
        "$signal_pins signal pins, [llength $wrong] off their side[expr {[llength $wrong] ? ": [lrange $wrong 0 9]" : ""}]"

    # ROUTING LAYERS
    # Signals on Metal1 to Metal5 as the placement set them, supply pins and grid topped by TopMetal1
    set tech [ord::get_db_tech]
    set maximum_level [[$tech findLayer Metal5] getRoutingLevel]
    set supply_level [[$tech findLayer TopMetal1] getRoutingLevel]
    set lowest [$block getMinRoutingLayer]
    set highest [$block getMaxRoutingLayer]
    set names {}
    foreach level [list $lowest $highest] {
        set layer [$tech findRoutingLayer $level]
        lappend names [expr {$level > 0 && $layer ne "NULL" ? [$layer getName] : "unset"}]
    }
    judge [expr {$lowest >= 1 && $highest == $maximum_level}] signal_layers \
        "the placed database routes signals on [join $names { to }], planned up to Metal5"

    set supply_layers {}
    set high_signal 0
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                set layer [$shape getTechLayer]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    if {[$layer getName] ni $supply_layers} { lappend supply_layers [$layer getName] }
                } elseif {[$layer getRoutingLevel] > $maximum_level} {
                    incr high_signal
                }
            }
        }
    }
    judge [expr {$high_signal == 0}] signal_pin_layers "$high_signal signal pin shapes above Metal5"
    judge [expr {$supply_layers eq "TopMetal1"}] supply_pin_layers "supply pins on '$supply_layers', planned TopMetal1"

    set grid_top ""
    set grid_level 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                set layer [$shape getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                if {[$layer getRoutingLevel] > $grid_level} {
                    set grid_level [$layer getRoutingLevel]
                    set grid_top [$layer getName]
                }
            }
        }
    }
    judge [expr {$grid_level == $supply_level}] supply_grid "grid topped by '$grid_top', planned TopMetal1"

    # SCAN
    # Every flop a scan flop, and two chains from scan_in to scan_out through all of them once stitched
    set scan_flops {}
    set plain_flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"} continue
        if {[$master findMTerm SCD] ne "NULL"} {
            lappend scan_flops $inst
        } else {
            incr plain_flops
        }
    }
    judge [expr {[llength $scan_flops] > 0 && $plain_flops == 0}] full_scan \
        "[llength $scan_flops] scan flops, $plain_flops flops without scan"

    set chained 0
    set chains 0
    foreach bterm [$block getBTerms] {
        if {![string match scan_in* [$bterm getName]]} continue
        set net [$bterm getNet]
        set length 0
        set reached ""
        while {$net ne "NULL" && $length <= [llength $scan_flops]} {
            set link [next_link $net]
            if {[lindex $link 0] eq "port"} {
                set reached [lindex $link 1]
                break
            }
            if {[lindex $link 0] ne "flop"} break
            incr length
            set flop [lindex $link 1]
            set output [$flop findITerm Q]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} { set output [$flop findITerm Q_N] }
            set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        }
        if {$reached ne "" && $length > 0} {
            incr chains
            incr chained $length
            puts "      chain [$bterm getName] to $reached: $length flops"
        }
    }
    if {$chains == 0} {
        puts "NOT CHECKED  scan_chains: no chain stitched yet in $database"
    } else {
        judge [expr {$chains == 2}] scan_chains "$chains chains, planned 2"
        judge [expr {$chained == [llength $scan_flops]}] scan_coverage \
            "$chained of [llength $scan_flops] scan flops on a chain"
    }
} message]

if {$status} {
    puts "FAIL  run: $message"
    incr failed
}
puts "targets: $passed passed, $open open, $failed failed"
exit [expr {$failed > 0 || $status ? 1 : 0}]
