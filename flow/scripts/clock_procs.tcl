# The nets of a tree below a net and the sinks they reach, through clock buffers only
proc tree_below {net} {
  set nets {}
  set sinks {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        continue
      }
      set output [[$iterm getInst] findITerm X]
      if {[[[$iterm getInst] getMaster] getName] in $::tree_buffers && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $nets $sinks]
}

# A chain of clock buffers from a net to loads, placed at one spot that legalization settles. The loads
# leave whatever net they are on.
proc chain {net loads count name location {cell ""}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [expr {$cell eq "" ? $::delay_buffer : $cell}]]
  set buffers {}
  for {set stage 1} {$stage <= $count} {incr stage} {
    set buffer [odb::dbInst_create $block $master ${name}_$stage]
    set output [odb::dbNet_create $block ${name}_net$stage]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    set net $output
  }
  foreach load $loads {
    $load connect $net
  }
  return $buffers
}

# Splits a clock net with more loads than the fanout limit: its loads, in order of x, go in groups
# under buffers of their own at each group's centre, and the net is split again if it still has too many.
proc split_fanout {net limit name} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads [list [lindex [$iterm getAvgXY] 1] $iterm]
    }
  }
  if {[llength $loads] <= $limit} {
    return 0
  }
  set master [[ord::get_db] findMaster $::root_buffer]
  set groups [expr {int(ceil([llength $loads] / double($limit)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  set loads [lsort -integer -index 0 $loads]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lmap pair [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {lindex $pair 1}]
    set x [expr {[tcl::mathop::+ {*}[lmap iterm $members {lindex [$iterm getAvgXY] 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap iterm $members {lindex [$iterm getAvgXY] 2}]] / [llength $members]}]
    chain $net $members 1 ${name}_$group [list $x $y]
  }
  split_fanout $net $limit ${name}_up
  return $groups
}
