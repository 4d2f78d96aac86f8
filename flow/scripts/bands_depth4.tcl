# BANDS
# At depth 4 the macro stack on the west side leaves two bands that a wire can join only through the
# column east of the stack: the candidate band between the candidate macros, and the count and event band
# above the count macro, which also holds the port registers of the north pins. Column cells between
# candidate macro 0 and the count macro go to the nearer band.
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
if {[dict size $macro_box] != 3} {
  error "the depth-4 bands need two candidate macros and the count macro, found [dict size $macro_box] macros"
}
set band_split [expr {([macro_edge {u_candidates/g_macro\\\[0\\\]*} yMax] + [macro_edge u_counts/* yMin]) / 2}]
set column_x [expr {[tcl::mathfunc::max {*}[lmap box [dict values $macro_box] {$box xMax}]] + 10 * $dbu}]
proc band_of {y} {
  if {$y < $::band_split} {
    return candidate
  }
  return count
}

# Clock taps at the middle of each band's height, from north to south
set band_order {count candidate}
proc band_taps {pin_y} {
  set taps [dict create]
  dict set taps count [expr {([macro_edge u_counts/* yMax] + $pin_y) / 2}]
  dict set taps candidate [expr {([macro_edge {u_candidates/g_macro\\\[1\\\]*} yMax] + [macro_edge {u_candidates/g_macro\\\[0\\\]*} yMin]) / 2}]
  return $taps
}
