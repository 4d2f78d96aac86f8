# CLOCK BALANCE (top)
# The tree stage sources this on a trial global route, and the ECO stage again on the routed database's
# extraction before any repair. In the second full pass, with the tree balanced on placement estimates
# alone, the top's registers came out 0.33 ns earlier than estimated once extracted, while the
# partitions' registers, behind a trunk of strong buffers and their own extracted tree, came out where
# estimated, and the flat clk skew was 0.922 ns at the slow corner against 0.6 ns. This step
#   1. delays the registers of each leaf that arrive more than early_limit before their clock's mean, by
#      buffers of the leaf driver's own cell at the driver's output (other loads of the leaf stay);
#   2. moves the top's clk registers to the middle of the partitions' registers, by clock buffers in the
#      chain of delay buffers at the top registers' root, where both ends of the net stand together;
#   3. brings the axi_aclk registers to the clk registers' mean the same way, since the paths between
#      the two domains are timed with both trees.
# A partition's registers arrive at its clock pin's arrival plus the view's latency, whose minimum and
# maximum the view writer records in the clock summary. A new net has no parasitics until the next
# route or extraction; each is a few microns long, except a leaf's wire, which its registers then read a
# few tens of picoseconds early. The next round reads them routed and balances again within the tolerances.
source flow/scripts/clock_procs.tcl
source flow/scripts/clock_top_procs.tcl
set wires_after_change {}

set view [lsearch -inline $::env(SLOW_LIBS) *lpd_partition_slow.lib]
set summary_text [read [open [file join [file dirname $view] lpd_partition_clock.txt]]]
foreach key {min mean max} {
  if {![regexp -line "^latency_${key}_ns (\[\\d.\]+)\$" $summary_text -> latency($key)]} {
    error "clock balance: no latency_${key}_ns in the partition's clock summary"
  }
}
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lpd_partition"} {
    lappend partition_pins [$inst findITerm clk]
  }
}
if {[llength $partition_pins] != 4} {
  error "clock balance: [llength $partition_pins] partition clock pins, 4 expected"
}

proc span {iterms} {
  set arrivals [lmap iterm $iterms {arrival $iterm}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Earliest and latest register of the partitions, and of all clk registers flat
proc partition_span {} {
  set arrivals [lmap pin $::partition_pins {arrival $pin}]
  return [list [expr {[tcl::mathfunc::min {*}$arrivals] + $::latency(min)}] \
    [expr {[tcl::mathfunc::max {*}$arrivals] + $::latency(max)}]]
}

proc report_balance {when} {
  lassign [partition_span] partition_low partition_high
  lassign [span [registers clk]] top_low top_high
  set skew [expr {max($partition_high, $top_high) - min($partition_low, $top_low)}]
  puts [format "clock balance, %s: clk top registers %.3f to %.3f ns (mean %.3f), partitions' registers %.3f to %.3f ns, flat skew %.3f ns; axi_aclk registers mean %.3f ns" \
    $when $top_low $top_high [mean_arrival [registers clk]] $partition_low $partition_high $skew \
    [mean_arrival [registers axi_aclk]]]
  return $skew
}

# The net inside a root's chain of delay buffers: walking from the clock port through buffers that each
# drive one clock buffer, the first net whose two ends stand within 20 um, else the first such net.
# Buffers added there move all registers behind the root alike. Legalization can push a chain's buffers
# apart once earlier rounds have added to it, which stopped a trial's second ECO round at axi_aclk.
proc root_chain_net {port skip} {
  set first ""
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || [string match $skip [$inst getName]]} {
      continue
    }
    for {set depth 0} {$depth < 40} {incr depth} {
      if {[[$inst getMaster] getName] ni $::tree_buffers} {
        break
      }
      set net [[$inst findITerm X] getNet]
      set loads [lsearch -all -inline -not -exact [lmap load [$net getITerms] {
        expr {[[$load getMTerm] getIoType] eq "INPUT" ? $load : ""}
      }] ""]
      if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] ni $::tree_buffers} {
        break
      }
      set next [[lindex $loads 0] getInst]
      lassign [$inst getLocation] x0 y0
      lassign [$next getLocation] x1 y1
      if {abs($x1 - $x0) + abs($y1 - $y0) <= 20 * $::dbu} {
        return $net
      }
      if {$first eq ""} {
        set first $net
      }
      set inst $next
    }
  }
  if {$first ne ""} {
    return $first
  }
  error "clock balance: no chain of delay buffers at the root of $port"
}

# Clock buffers one at a time into a root chain net until the mean arrival of sinks comes within the
# tolerance of a target (a command, read again after each buffer); at most limit buffers.
proc delay_root {net sinks target name limit} {
  set added 0
  while {[mean_arrival $sinks] < [uplevel #0 $target] - $::balance_tolerance && $added < $limit} {
    incr added
    set loads [lsearch -all -inline -not -exact [lmap load [$net getITerms] {
      expr {[[$load getMTerm] getIoType] eq "INPUT" ? $load : ""}
    }] ""]
    set buffers [chain $net $loads 1 ${name}_$added [[[lindex $loads 0] getInst] getLocation]]
    puts [format "%s: %d buffers, %.3f ns against %.3f" $name $added [mean_arrival $sinks] [uplevel #0 $target]]
  }
  return $added
}

set balance_before [report_balance "before"]
set balance_tolerance 0.07
set early_limit 0.12
set leaf_step 0.13
set tag [string map {_ {}} $result]

# 1. EARLY LEAVES
set delayed 0
foreach clock {clk axi_aclk} {
  set clock_registers [registers $clock]
  set mean [mean_arrival $clock_registers]
  set by_leaf [dict create]
  foreach pin $clock_registers {
    dict lappend by_leaf [$pin getNet] $pin
  }
  dict for {net pins} $by_leaf {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set cell [[[$driver getInst] getMaster] getName]
    set early [expr {$mean - [mean_arrival $pins]}]
    if {$cell ni $tree_buffers || $early <= $early_limit} {
      continue
    }
    set stages [expr {min(3, max(1, round($early / $leaf_step)))}]
    chain $net $pins $stages "[[$driver getInst] getName]_$tag" [[$driver getInst] getLocation] $cell
    incr delayed
  }
}
puts "clock balance: $delayed early leaves delayed"

# 2. CLK ROOT
# The target centres the top's registers on the partitions' registers, so that the flat span is the
# wider of the two.
proc centre_target {} {
  lassign [partition_span] partition_low partition_high
  lassign [span [registers clk]] top_low top_high
  return [expr {[mean_arrival [registers clk]] + ($partition_low + $partition_high - $top_low - $top_high) / 2.0}]
}
set clk_registers [registers clk]
set clk_added [delay_root [root_chain_net clk partition_trunk*] $clk_registers {centre_target} clk_balance_$tag 6]
set centre [centre_target]
if {[mean_arrival $clk_registers] > $centre + $balance_tolerance} {
  puts [format "clock balance: the top's clk registers are %.3f ns after the partitions' middle; the step adds no delay to the partitions" \
    [expr {[mean_arrival $clk_registers] - $centre}]]
}

# 3. AXI_ACLK ROOT
set axi_added [delay_root [root_chain_net axi_aclk ""] [registers axi_aclk] {mean_arrival [registers clk]} axi_balance_$tag 6]
puts "clock balance: $clk_added buffers at the clk root, $axi_added at the axi_aclk root"
set balance_after [report_balance "after"]
