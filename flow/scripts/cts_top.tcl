set stage_input 3_place.odb
source flow/scripts/open.tcl

source flow/scripts/clock_top_procs.tcl
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

source flow/scripts/clock_procs.tcl
set wires_after_change {estimate_parasitics -placement}

# Hangs loads on the tree net, through one to six of the strongest clock buffers, that brings the sinks' mean arrival to a
# target within the tolerance. Nets in reach with room under the fanout limit are tried, the closest
# estimate first, and the closest result is kept if none lands within the tolerance.
proc hang {loads sinks nets target name location} {
  set buffer_delay 0.15
  set candidates {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found x y
    if {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1]) > $::reach || [llength [$net getITerms]] > 7} {
      continue
    }
    foreach stages {1 2 3 4 5 6} {
      set estimate [expr {[arrival $driver] + $stages * $buffer_delay}]
      lappend candidates [list $net $stages [expr {abs($estimate - $target)}]]
    }
  }
  set best {}
  foreach candidate [lrange [lsort -real -index 2 $candidates] 0 23] {
    lassign $candidate net stages
    set buffers [chain $net $loads $stages $name $location $::root_buffer]
    estimate_parasitics -placement
    set error [expr {abs([mean_arrival $sinks] - $target)}]
    if {$error <= $::tolerance} {
      return [mean_arrival $sinks]
    }
    if {[llength $best] == 0 || $error < [lindex $best 2]} {
      set best [list $net $stages $error]
    }
    foreach buffer $buffers {
      set output [[$buffer findITerm X] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
  }
  if {[llength $best] == 0} {
    error "$name: no tree net within reach"
  }
  chain [lindex $best 0] $loads [lindex $best 1] $name $location $::root_buffer
  estimate_parasitics -placement
  return [mean_arrival $sinks]
}

# SINKS OFF THE TREE
# The partitions' clock pins get a trunk of their own and the SRAMs are hung back on their gated branches
# ahead of their read registers, so both are taken off their nets while the tree builder runs.
set partition_pins {}
set sram_pins {}
set lanes [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "lpd_partition"} {
    lappend partition_pins [$inst findITerm clk]
  } elseif {[$master getName] in $::env(MACROS)} {
    lappend sram_pins [list [$inst findITerm A_CLK] [[$inst findITerm A_CLK] getNet]]
  } elseif {[regexp {^g_skid\\\[(\d+)\\\]} [$inst getName] -> lane] && [$master isSequential]} {
    dict lappend lanes $lane [$inst findITerm CLK]
  }
}
foreach iterm [concat $partition_pins [lmap pair $sram_pins {lindex $pair 0}]] {
  $iterm disconnect
}
set clock_net [[$block findBTerm clk] getNet]
set axi_net [[$block findBTerm axi_aclk] getNet]

# CLOCK BUFFERS ALONG A PATH
set step [expr {400 * $dbu}]
set trunk_master [[ord::get_db] findMaster $root_buffer]

# Clock buffers along the path from one point to another, upright first, the last at the end point
proc buffered_path {net from to name} {
  lassign $from x0 y0
  lassign $to x1 y1
  set upright [expr {abs($y1 - $y0)}]
  set length [expr {$upright + abs($x1 - $x0)}]
  set count [expr {max(1, int(ceil(double($length) / $::step)))}]
  for {set stage 1} {$stage <= $count} {incr stage} {
    set along [expr {$length * $stage / $count}]
    if {$along <= $upright} {
      set location [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]
    } else {
      set location [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $upright)}] $y1]
    }
    set buffer [odb::dbInst_create [ord::get_db_block] $::trunk_master ${name}_$stage]
    set output [odb::dbNet_create [ord::get_db_block] ${name}_net$stage]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {[lindex $location 0] - [$::trunk_master getWidth] / 2}] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    set net $output
  }
  return $net
}

# PHOTON SKID DROPS
# The photon skids sit in the south band, below the partitions. Each lane's registers get a clock net of
# their own, fed from a buffer above the nearest channel through clock buffers down the channel's rows, the
# last at the channel's foot in the band. The tree builder takes the upper buffers as sinks and builds each
# lane's net from the foot. With one unbuffered 1.5 mm drop a lane, the routed skids arrived 0.4 ns before
# the mean of the top's registers.
set partition_boxes [lsort -integer -index 0 [lmap iterm $partition_pins {
  set box [[$iterm getInst] getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set channels {}
foreach left [lrange $partition_boxes 0 end-1] right [lrange $partition_boxes 1 end] {
  lappend channels [expr {([lindex $left 2] + [lindex $right 0]) / 2}]
}
set partition_bottom [lindex $partition_boxes 0 1]
set partition_top [lindex $partition_boxes 0 3]
set band_y [expr {([[$block getCoreArea] yMin] + $partition_bottom) / 2}]
set drops {}
dict for {lane pins} $lanes {
  set centre [expr {[tcl::mathop::+ {*}[lmap iterm $pins {lindex [$iterm getAvgXY] 1}]] / [llength $pins]}]
  set channel [lindex [lsort -command [list apply {{centre a b} {
    expr {abs($a - $centre) < abs($b - $centre) ? -1 : 1}
  }} $centre] $channels] 0]
  set master [[ord::get_db] findMaster $root_buffer]
  set upper [odb::dbInst_create $block $master skid_drop_$lane]
  set drop_net [odb::dbNet_create $block skid_drop_net$lane]
  $drop_net setSigType CLOCK
  [$upper findITerm A] connect $clock_net
  [$upper findITerm X] connect $drop_net
  # Lanes that share a channel stand a few rows apart, since the tree builder drops one of two sinks
  # at the same spot, and their buffers down the channel a few sites apart.
  set x [expr {$channel - [$master getWidth] / 2}]
  set upper_y [expr {$partition_top + (3 + 2 * $lane) * $row_height}]
  $upper setLocation $x $upper_y
  $upper setPlacementStatus PLACED
  set drop_x [expr {$channel + ($lane % 2 ? 2 : -2) * [$master getWidth]}]
  set lane_net [buffered_path $drop_net [list $drop_x $upper_y] [list $drop_x [expr {$band_y - $row_height / 2}]] skid_drop_lane$lane]
  foreach iterm $pins {
    $iterm connect $lane_net
  }
  lappend drops [list $lane $upper $pins]
}
puts "off the tree: [llength $partition_pins] partition pins, [llength $sram_pins] SRAMs; [llength $drops] skid drops"

# TREE
# The kit's Liberty allows a fanout of 8, on clock nets too, so clusters hold at most 8 sinks.
set cluster_size 8
set cluster_diameter 60
set buffer_distance 200
set tree_options [list -buf_list $tree_buffers -root_buf $root_buffer -sink_clustering_enable \
  -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $buffer_distance]
clock_tree_synthesis {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach drop $drops {
  if {[[[lindex $drop 1] findITerm A] getNet] eq "NULL"} {
    error "the tree builder left skid drop [lindex $drop 0] unconnected"
  }
}

# FANOUT
# On nets of about 130 registers the tree builder gave the root buffer 32 loads, and the kit's fanout
# limit of 8 holds on clock nets too.
set split 0
foreach root [list $clock_net $axi_net] {
  foreach net [lindex [tree_below $root] 0] {
    incr split [split_fanout $net $cluster_size "[string map {/ _ \\ {} [ _ ] _} [$net getName]]_split"]
  }
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] {
  foreach net [lindex [tree_below [[[sta::sta_to_db_inst $cell] findITerm GCLK] getNet]] 0] {
    incr split [split_fanout $net $cluster_size "[string map {/ _ \\ {} [ _ ] _} [$net getName]]_split"]
  }
}
puts "clock nets split for fanout: buffers added $split"
estimate_parasitics -placement

# FAR REGISTERS
# The tree builder left about 120 registers more than 150 um from the driver of their leaf net, and a
# buffer of their own beside each made them the latest of the top. Such a register moves to the nearest
# leaf net of the same branch, under the same gate or root, whose driver is within 150 um and which has
# room under the fanout limit. Those with no such net get the buffer as before.
proc branch_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $::tree_buffers} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set near_limit [expr {150 * $dbu}]
set leaves [dict create]
foreach pin [concat [registers clk] [registers axi_aclk]] {
  set net [$pin getNet]
  if {![dict exists $leaves $net]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $tree_buffers} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set loads [llength [lsearch -all -exact [lmap iterm [$net getITerms] {[$iterm getMTerm] getIoType}] INPUT]]
    dict set leaves $net [list $x $y $loads [branch_root $net]]
  }
}
set moved 0
foreach pin [concat [registers clk] [registers axi_aclk]] {
  set net [$pin getNet]
  if {![dict exists $leaves $net]} {
    continue
  }
  lassign [dict get $leaves $net] driver_x driver_y loads root
  lassign [$pin getAvgXY] found x y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $near_limit} {
    continue
  }
  set best ""
  dict for {candidate fields} $leaves {
    lassign $fields candidate_x candidate_y candidate_loads candidate_root
    set distance [expr {abs($x - $candidate_x) + abs($y - $candidate_y)}]
    if {$candidate_root eq $root && $candidate_loads < $cluster_size && $distance <= $near_limit &&
        ($best eq "" || $distance < $best_distance)} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    $pin connect $best
    dict set leaves $net [lreplace [dict get $leaves $net] 2 2 [expr {$loads - 1}]]
    dict set leaves $best [lreplace [dict get $leaves $best] 2 2 [expr {[lindex [dict get $leaves $best] 2] + 1}]]
    incr moved
  }
}
puts "far registers moved to a nearer leaf net: $moved"
estimate_parasitics -placement

source flow/scripts/cts_far_sinks.tcl

# GATED BRANCHES AND DROPS
# The tree builder balances gated branches and the drops against the free branches only coarsely. A
# branch whose registers arrive more than 0.1 ns before the mean of its clock's registers gets clock
# buffers ahead of it until they do not.
set tolerance 0.1
set branches {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] {
  set gate [sta::sta_to_db_inst $cell]
  lappend branches [list [$gate getName] [$gate findITerm CLK] [$gate findITerm GCLK]]
}
foreach drop $drops {
  lassign $drop lane upper
  lappend branches [list skid_lane_$lane [$upper findITerm A] [$upper findITerm X]]
}
foreach clock {clk axi_aclk} {
  set clock_registers [registers $clock]
  foreach branch $branches {
    lassign $branch name input output
    set sinks {}
    foreach sink [lindex [tree_below [$output getNet]] 1] {
      if {$sink in $clock_registers} {
        lappend sinks $sink
      }
    }
    if {[llength $sinks] == 0} {
      continue
    }
    set added [delay_until [list $input] $sinks {mean_arrival $clock_registers} [string map {/ _ \\ {} [ _ ] _} $name]_delay]
    puts [format "%s branch %s: %d registers at %.3f ns, %d buffers ahead" $clock $name [llength $sinks] \
      [mean_arrival $sinks] $added]
  }
}

# EARLY LEAVES
# A leaf net whose registers arrive more than 0.12 ns before the mean of their clock's registers gets a
# clock buffer ahead of its driver, up to three rounds.
set early_limit 0.12
for {set round 1} {$round <= 3} {incr round} {
  set delayed 0
  foreach clock {clk axi_aclk} {
    set clock_registers [registers $clock]
    set mean [mean_arrival $clock_registers]
    set by_leaf [dict create]
    foreach pin $clock_registers {
      dict lappend by_leaf [$pin getNet] $pin
    }
    dict for {net pins} $by_leaf {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] getName] ni $tree_buffers || [mean_arrival $pins] >= $mean - $early_limit} {
        continue
      }
      chain [[$driver findITerm A] getNet] [list [$driver findITerm A]] 1 "[$driver getName]_early$round" [$driver getLocation]
      incr delayed
    }
  }
  puts "early leaves, round $round: $delayed delayed"
  if {$delayed == 0} {
    break
  }
  estimate_parasitics -placement
}

# PARTITION TRUNK
# The four partition clock pins stand in one row, a partition pitch apart, so the trunk is an H laid along
# the strip just above the partitions: from the port to the middle of the row, out to the middle of each
# pair and on to each pin, with a clock buffer every 400 um or less. Equal lengths at each level keep the
# pins together, which the tree builder did not (0.6 ns apart).
set pins [lsort -integer -index 0 [lmap iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  list $x $iterm
}]]
set trunk_y [expr {$partition_top + round(10.0 * $dbu) + $row_height}]
set middle [expr {([lindex $pins 1 0] + [lindex $pins 2 0]) / 2}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set tree_roots [lsearch -all -inline -not -exact [lmap iterm [$clock_net getITerms] {
  expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? $iterm : ""}
}] ""]
set trunk_net [buffered_path $clock_net [list [$port_box xMin] [expr {[[$block getCoreArea] yMax] - $row_height}]] \
  [list $middle $trunk_y] partition_trunk]
foreach pair {{0 1} {2 3}} side {west east} {
  set pair_x [expr {([lindex $pins [lindex $pair 0] 0] + [lindex $pins [lindex $pair 1] 0]) / 2}]
  set pair_net [buffered_path $trunk_net [list $middle $trunk_y] [list $pair_x $trunk_y] partition_trunk_$side]
  foreach index $pair {
    lassign [lindex $pins $index] x iterm
    set leaf_net [buffered_path $pair_net [list $pair_x $trunk_y] [list $x $trunk_y] partition_trunk_[[$iterm getInst] getName]]
    $iterm connect $leaf_net
  }
}
estimate_parasitics -placement

# The partitions' insertion delay is the mean latency of their registers behind the clock pin at the slow
# corner, from the view writer's clock summary. Aligned to the latest register instead, as the view's
# max_clock_tree_path gives it, the partitions' registers all arrived before the top's mean and the flat
# skew was 0.94 ns. The trunk brings the partition pins that much ahead of the top's clk registers, and
# whichever side is early gets clock buffers at its root.
set view [lsearch -inline $::env(SLOW_LIBS) *lpd_partition_slow.lib]
set summary [file join [file dirname $view] lpd_partition_clock.txt]
if {![regexp -line {^latency_mean_ns ([\d.]+)$} [read [open $summary]] -> insertion]} {
  error "no latency_mean_ns in $summary"
}
set clk_registers [registers clk]
set trunk_added [delay_until [list [[$block findInst partition_trunk_1] findITerm A]] $partition_pins \
  {expr {[mean_arrival $clk_registers] - $insertion}} partition_trunk_delay]
set root_added [delay_until $tree_roots $clk_registers {expr {[mean_arrival $partition_pins] + $insertion}} clk_root_delay]
puts [format "partition trunk: pins at %.3f ns, registers at %.3f ns, insertion %.3f ns; %d buffers on the trunk, %d at the register root" \
  [mean_arrival $partition_pins] [mean_arrival $clk_registers] $insertion $trunk_added $root_added]

# SRAMS ON THE TREE
# Each SRAM is clocked 0.3 to 0.5 ns ahead of its read registers, from a net of its own gated branch
# within 800 um, through one to six buffers beside its clock pin. Within 400 um the collision log found
# no net early enough.
set reach [expr {800 * $dbu}]

# An SRAM aims at 0.4 ns within 0.05 ns, since later repair moves it by a few tens of ps.
set tolerance 0.05
set sram_leads {}
set clock_pin_of [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pin_of [[sta::sta_to_db_pin $pin] getInst] [sta::sta_to_db_pin $pin]
}
foreach pair $sram_pins {
  lassign $pair pin gated_net
  set inst [$pin getInst]
  set read_registers {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [dict exists $clock_pin_of [$load getInst]]} {
          lappend read_registers [dict get $clock_pin_of [$load getInst]]
        }
      }
    }
  }
  set target [expr {[mean_arrival $read_registers] - 0.4}]
  lassign [$pin getAvgXY] found pin_x pin_y
  set location [list $pin_x [expr {$pin_y - 12 * $dbu}]]
  set sram_clock [hang [list $pin] [list $pin] [lindex [tree_below $gated_net] 0] $target \
    "[string map {/ _ \\ {} [ _ ] _} [$inst getName]]_clock" $location]

  # Where even the SRAM's own gate is too late for the window, the read registers move later instead:
  # each leaf that drives only read registers gets one clock buffer more.
  if {[mean_arrival $read_registers] - $sram_clock < 0.3} {
    # Nets in order of name, not of their handles, whose memory addresses change from run to run
    set leaf_nets {}
    foreach iterm $read_registers {
      dict set leaf_nets [[$iterm getNet] getName] [$iterm getNet]
    }
    foreach net [lmap name [lsort [dict keys $leaf_nets]] {dict get $leaf_nets $name}] {
      set loads [lindex [tree_below $net] 1]
      if {[llength [lsearch -all -inline -not -exact [lmap iterm $loads {expr {$iterm in $read_registers}}] 1]] == 0} {
        chain $net $loads 1 "[string map {/ _ \\ {} [ _ ] _} [$net getName]]_late" [[[lindex $loads 0] getInst] getLocation]
      }
    }
    estimate_parasitics -placement
  }
  lappend sram_leads [list [$inst getName] $sram_clock [mean_arrival $read_registers]]
  puts [format "%s clocked at %.3f ns, %.3f ns ahead of its read registers" [$inst getName] $sram_clock \
    [expr {[mean_arrival $read_registers] - $sram_clock}]]
}

# AXI_ACLK ROOT
# Paths between the two domains see no tree skew when the axi_aclk registers arrive at the mean of the clk
# registers, so the axi_aclk tree gets clock buffers at its root.
set tolerance 0.1
set axi_roots [lsearch -all -inline -not -exact [lmap iterm [$axi_net getITerms] {
  expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? $iterm : ""}
}] ""]
set axi_added [delay_until $axi_roots [registers axi_aclk] {mean_arrival [registers clk]} axi_root_delay]
puts [format "axi_aclk root: %d buffers, registers at %.3f ns against clk at %.3f ns" $axi_added \
  [mean_arrival [registers axi_aclk]] [mean_arrival [registers clk]]]
detailed_placement

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, so the SDC is read again once the tree is
# built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
repair_design -slew_margin 40 -cap_margin 20
repair_timing -setup -repair_tns 100

# Hold is repaired with scan enable and test mode free, so that shift paths are repaired too, and with
# the delay cells, which the don't-use list keeps for this step alone.
unset_case_analysis [get_ports {scan_enable test_mode}]
set delay_cells [get_lib_cells */sg13g2_dlygate*]
unset_dont_use $delay_cells
set hold_margin 0.1
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
detailed_placement
check_placement -verbose

# BALANCE ON A TRIAL GLOBAL ROUTE
# The steps above read placement estimates, whose clock wire value is fitted to the partition's short
# leaf nets and reads the top's long tree nets slow. In Release 1.2 the ECO's balance on the extracted
# wires then added 2 buffers at the clk root and 5 at the axi_aclk root, and moved the register file's
# capture 0.3 ns after global routing had been estimated. The same balance runs here on a trial global
# route with the stage's own layer adjustments, so that global routing and its repairs see the tree as it
# will stay. It comes after the repairs, since a repair on the global-route estimate after a netlist
# change stops with EST-0104. The trial route is dropped, as the global-route stage routes again.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.1
pin_access
global_route -congestion_iterations 50
estimate_parasitics -global_routing
set result 4_cts
source flow/scripts/clock_balance_top.tcl
detailed_placement
check_placement -verbose

global_connect

# REPORTS
read_sdc $::env(SDC)
estimate_parasitics -placement
set stage cts
set prefix 4_cts
source flow/scripts/report_clock_top.tcl
source flow/scripts/report_stage.tcl

write_db $build/4_cts.odb
