set database build/lpd_top/6_final.odb
if {[info exists ::env(PIN_SIDES_ODB)]} { set database $::env(PIN_SIDES_ODB) }

# RULES
# Rule, edges, layer and ports of lpd_top. A supply strap must run from its first edge to its second.
set rules {
    photon      south       Metal4     {photon_valid[3:0] photon_data[95:0] photon_ready[3:0]}
    event       north       Metal4     {event_valid[1:0] event_data[127:0] event_ready}
    core_clock  north       Metal4     {clk rst_n}
    laser       east        Metal3     {laser_shot laser_index[2:0] laser_spacing[14:0]}
    axi         west        Metal3     {axi_aclk axi_aresetn
                                        axi_awvalid axi_awready axi_awaddr[15:0] axi_awprot[2:0]
                                        axi_wvalid axi_wready axi_wdata[31:0] axi_wstrb[3:0]
                                        axi_bvalid axi_bready axi_bresp[1:0]
                                        axi_arvalid axi_arready axi_araddr[15:0] axi_arprot[2:0]
                                        axi_rvalid axi_rready axi_rdata[31:0] axi_rresp[1:0]}
    test        west        Metal3     {scan_enable test_mode}
    scan_west   west        Metal3     {scan_in[3:0] scan_out[3:0] scan_in[10:8] scan_out[10:8]}
    scan_east   east        Metal3     {scan_in[7:4] scan_out[7:4]}
    supply      {west east} TopMetal2  {VDD VSS}
}

# A pin counts as on an edge when its shape ends within this distance of the die boundary
set tolerance 0.1

set failed 0

proc judge {ok rule text faults} {
    global failed
    if {$ok} {
        puts "PASS  $rule: $text"
    } else {
        puts "FAIL  $rule: $text"
        foreach fault $faults { puts "      $fault" }
        incr failed
    }
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc shape_text {box} {
    return [format "x %.2f to %.2f, y %.2f to %.2f um" \
        [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
}

set status [catch {

    # PORT NAMES BY RULE
    set rule_of [dict create]
    foreach {rule edges layer entries} $rules {
        set names {}
        foreach entry $entries {
            if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> base high low]} {
                for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$base\[$bit\]" }
            } elseif {[regexp {^\w+$} $entry]} {
                lappend names $entry
            } else {
                error "rule $rule: cannot read port entry '$entry'"
            }
        }
        foreach name $names {
            if {[dict exists $rule_of $name]} { error "port $name stands in rules [dict get $rule_of $name] and $rule" }
            dict set rule_of $name $rule
        }
        set ports($rule) $names
    }

    # DATABASE
    if {![file readable $database]} { error "database $database not found" }
    read_db $database
    set block [ord::get_db_block]
    if {$block eq "NULL" || $block eq ""} { error "$database holds no block" }
    if {[$block getName] ne "lpd_top"} { error "$database holds [$block getName], not lpd_top" }
    set die [$block getDieArea]
    set margin [expr {round($tolerance * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    puts [format "%s: die %.2f x %.2f um, %d ports" $database [microns [$die dx]] [microns [$die dy]] \
        [llength [$block getBTerms]]]

    # EDGE AND LAYER BY RULE
    foreach {rule edges layer entries} $rules {
        set faults {}
        foreach name $ports($rule) {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || $bterm eq ""} {
                lappend faults "$name: missing from the database"
                continue
            }
            set shapes {}
            foreach bpin [$bterm getBPins] {
                if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
                    lappend faults "$name: pin [$bpin getPlacementStatus]"
                }
                lappend shapes {*}[$bpin getBoxes]
            }
            if {[llength $shapes] == 0} {
                lappend faults "$name: no pin shape"
                continue
            }
            set reached {}
            foreach box $shapes {
                set shape_layer [$box getTechLayer]
                set layer_name [expr {$shape_layer eq "NULL" || $shape_layer eq "" ? "no layer" : [$shape_layer getName]}]
                if {$layer_name ne $layer} {
                    lappend faults "$name: shape on $layer_name, planned $layer ([shape_text $box])"
                }
                if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] \
                        || [$box yMax] > [$die yMax]} {
                    lappend faults "$name: shape outside the die ([shape_text $box])"
                }
                set touches {}
                if {[$box yMin] - [$die yMin] <= $margin} { lappend touches south }
                if {[$die yMax] - [$box yMax] <= $margin} { lappend touches north }
                if {[$die xMax] - [$box xMax] <= $margin} { lappend touches east }
                if {[$box xMin] - [$die xMin] <= $margin} { lappend touches west }
                set planned {}
                foreach edge $touches {
                    if {$edge in $edges} { lappend planned $edge }
                }
                if {[llength $planned] == 0} {
                    set where [expr {[llength $touches] ? "on the [join $touches { and }] edge" : "on no edge"}]
                    lappend faults "$name: $where, planned [join $edges { and }] ([shape_text $box])"
                }
                foreach edge $planned {
                    if {$edge ni $reached} { lappend reached $edge }
                }
            }
            if {[llength $edges] > 1} {
                foreach edge $edges {
                    if {$edge ni $reached} { lappend faults "$name: no shape reaches the $edge edge" }
                }
            }
        }
        set faulty {}
        foreach fault $faults {
            set name [lindex [split $fault :] 0]
            if {$name ni $faulty} { lappend faulty $name }
        }
        set place [expr {[llength $edges] > 1 ? "from the [join $edges { to the }] edge" : "on the $edges edge"}]
        set text "[expr {[llength $ports($rule)] - [llength $faulty]}] of [llength $ports($rule)] ports $place on $layer"
        judge [expr {[llength $faults] == 0}] $rule $text $faults
    }

    # PORTS ON NO RULE
    set stray {}
    foreach bterm [$block getBTerms] {
        if {![dict exists $rule_of [$bterm getName]]} { lappend stray [$bterm getName] }
    }
    judge [expr {[llength $stray] == 0}] no_rule "ports on no rule: [llength $stray]" $stray
} message]

if {$status} {
    puts "FAIL  run: $message"
    incr failed
}
puts "pin sides [expr {$failed || $status ? "FAIL" : "PASS"}]"
exit [expr {$failed > 0 || $status ? 1 : 0}]
