# BANDS
# The macro stack on the west side splits the partition into bands that a wire can join only through the
# column east of the stack: the candidate band under candidate macro 0, the count and event band between
# candidate macro 2 and the count macro, and the north band beside and above the count macro. Column cells
# between the candidate macros go to the nearer band.
set macro_box [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_box [$inst getName] [$inst getBBox]
  }
}
proc macro_edge {pattern edge} {
  foreach name [dict keys $::macro_box] {
    if {[string match $pattern $name]} {
      return [[dict get $::macro_box $name] $edge]
    }
  }
  error "no macro matches $pattern"
}
set band_split [expr {([macro_edge {u_candidates/g_macro\\\[0\\\]*} yMin] + [macro_edge {u_candidates/g_macro\\\[2\\\]*} yMax]) / 2}]
set north_edge [macro_edge u_counts/* yMin]
set column_x [expr {[tcl::mathfunc::max {*}[lmap box [dict values $macro_box] {$box xMax}]] + 10 * $dbu}]
proc band_of {y} {
  if {$y < $::band_split} {
    return candidate
  } elseif {$y < $::north_edge} {
    return count
  }
  return north
}

# Clock taps at the middle of each band's height, from north to south
set band_order {north count candidate}
proc band_taps {pin_y} {
  set taps [dict create]
  dict set taps north [expr {($::north_edge + $pin_y) / 2}]
  dict set taps count [expr {([macro_edge {u_candidates/g_macro\\\[2\\\]*} yMax] + $::north_edge) / 2}]
  dict set taps candidate [expr {([macro_edge {u_candidates/g_macro\\\[1\\\]*} yMax] + [macro_edge {u_candidates/g_macro\\\[0\\\]*} yMin]) / 2}]
  return $taps
}
