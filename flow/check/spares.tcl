# SPARE CELLS ON THE FINAL LAYOUT
# Every spare cell that placement listed must still stand in the final database, on the same master and
# place. The spare flop is not dont_touch, so repair may size it, and only its function is held.
set database $::env(SPARES_ODB)
set listing $::env(SPARES_LIST)

set failed 0
proc fail {text} {
  puts "FAIL  $text"
  incr ::failed
}

if {![file readable $listing]} {
  puts "FAIL  no spare-cell list $listing"
  exit 1
}
set planned {}
set handle [open $listing]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(spare\S+) (sg13g2_\S+) ([0-9.]+) ([0-9.]+)$} $line -> name master x y]} {
    lappend planned [list $name $master $x $y]
  } elseif {[regexp {^spare_clusters (\d+)} $line -> clusters]} {
  } elseif {$line ne "" && ![regexp {^(spare_|cluster |# )} $line]} {
    puts "FAIL  unparsed line in $listing: $line"
    exit 1
  }
}
close $handle
if {![info exists clusters]} {
  puts "FAIL  $listing gives no cluster count"
  exit 1
}

read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set flops 0
foreach entry $planned {
  lassign $entry name master x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "$name is gone"
    continue
  }
  set found [[$inst getMaster] getName]
  lassign [$inst getLocation] found_x found_y
  set moved [expr {abs($found_x / double($dbu) - $x) > 0.005 || abs($found_y / double($dbu) - $y) > 0.005}]
  if {[string match sg13g2_sdfrbpq_* $master]} {
    incr flops
    if {![string match sg13g2_sdfrbpq_* $found]} {
      fail "$name is $found, planned a scan flop with reset"
    }
    foreach pin {CLK SCE SCD} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        fail "$name has nothing on $pin"
      }
    }
  } else {
    if {$found ne $master} {
      fail "$name is $found, planned $master"
    }
    if {![$inst isDoNotTouch]} {
      fail "$name is not dont_touch"
    }
  }
  if {$moved} {
    fail [format "%s stands at %.2f %.2f, placed at %.2f %.2f" $name [expr {$found_x / double($dbu)}] \
      [expr {$found_y / double($dbu)}] $x $y]
  }
}
puts "FIGURE spare_clusters $clusters"
puts "FIGURE spare_cells [llength $planned]"
if {$flops != $clusters} {
  fail "$flops spare flops listed for $clusters clusters"
}
if {$failed == 0} {
  puts "PASS  spares: [llength $planned] spare cells in $clusters clusters stand as placed in $database"
}
puts "spares [expr {$failed == 0 ? "PASS" : "FAIL"}]"
exit [expr {$failed == 0 ? 0 : 1}]
