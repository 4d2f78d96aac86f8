set report [open $::env(FLAT_REPORT) w]

# The level of a pin: the partition instance that holds it, or the top
proc level {pin} {
  if {[regexp {^(u_partition\d+)/} [get_full_name $pin] -> instance]} {
    return $instance
  }
  return top
}

proc clock_of {path side} {
  set clock [get_property $path ${side}_clock]
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

# Paths inside one partition, across a partition's boundary, and inside the top
proc kind {path} {
  set from [level [get_property $path startpoint]]
  set to [level [get_property $path endpoint]]
  if {$from eq "top" && $to eq "top"} {
    return top
  }
  if {$from eq $to} {
    return partition
  }
  return boundary
}

set status [catch {
  source flow/check/flat_open.tcl

  foreach side {max min} check {setup hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]

    # One path for every constrained endpoint, worst first
    set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      error "no constrained $check paths"
    }
    set failing 0
    set sorted [dict create top {} boundary {} partition {}]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack < 0} {
        incr failing
      }
      dict lappend sorted [kind $path] $path
    }

    say ""
    say [format "%s: worst slack %.3f ns, TNS %.3f ns, %d failing of %d endpoints" $check $worst $total $failing [llength $paths]]
    say "FIGURE flat_${check}_slack_${mode}_${corner}_ns [format %.3f $worst]"
    say "FIGURE flat_${check}_tns_${mode}_${corner}_ns [format %.3f $total]"
    say "FIGURE flat_${check}_failing_${mode}_${corner} $failing"
    foreach group {partition boundary top} {
      set members [dict get $sorted $group]
      set count [llength $members]
      set below 0
      foreach path $members {
        if {[get_property $path slack] < 0} {
          incr below
        }
      }
      say [format "  %s paths: %d endpoints, %d failing" $group $count $below]
      foreach path [lrange $members 0 4] {
        say [format "    %8.3f  %s (%s) -> %s (%s)" [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [clock_of $path startpoint] \
          [get_full_name [get_property $path endpoint]] [clock_of $path endpoint]]
      }
    }
    if {$worst < 0} {
      lappend failures [format "%s slack %.3f ns, %d failing endpoints" $check $worst $failing]
    }
  }
} message]

say ""
if {$status} {
  say "FAIL  flat timing $mode $corner: $message"
  exit 1
}
foreach failure $failures {
  say "FAIL  flat timing $mode $corner: $failure"
}
if {[llength $failures]} {
  exit 1
}
say "PASS  flat timing $mode $corner"
exit 0
