set design $::env(DESIGN)
set views $::env(VIEWS)

proc judge {ok item text} {
  puts [format "%s  %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
}

proc difference {first second} {
  return [lmap name $first {expr {$name in $second ? [continue] : $name}}]
}

# The names in one list and not the other, at most five of each
proc mismatch {label first first_label second second_label} {
  set text {}
  foreach {from to from_label to_label} [list $first $second $first_label $second_label $second $first $second_label $first_label] {
    set missing [difference $from $to]
    if {[llength $missing]} {
      lappend text "[llength $missing] $label of the $from_label not in the $to_label ([lrange $missing 0 4])"
    }
  }
  return [join $text ", "]
}

# LEF
# The kit's technology LEF comes first, then the cells, SRAMs and partition that the netlist instantiates.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$views/$design.lef has no macro $design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lef_pins [lsort [lmap term [$master getMTerms] {$term getName}]]
set supply_pins [lsort [lmap term [$master getMTerms] {
  expr {[$term getSigType] in {POWER GROUND} ? [$term getName] : [continue]}
}]]
judge [expr {[$master getType] eq "BLOCK" && [llength $supply_pins] == 2}] lef \
  [format "%s, %s, %.2f x %.2f um, %d pins of which %d supply (%s)" $design [$master getType] \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
    [llength $lef_pins] [llength $supply_pins] [join $supply_pins " "]]

# LIBERTY
# The timing models list the supply pins as plain inputs, so their bits must match the LEF pins exactly.
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $views/${design}_$corner.lib
}
foreach corner $corners {
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {$cell eq ""} {
    judge 0 liberty_$corner "no cell $design in library ${design}_$corner"
    continue
  }
  set bits {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {![$pin is_bus]} {
      lappend bits [get_name $pin]
    }
  }
  set arcs [llength [$cell timing_arc_sets]]
  set text [mismatch pins [lsort $bits] Liberty $lef_pins LEF]
  judge [expr {$text eq "" && $arcs > 0}] liberty_$corner \
    [expr {$text eq "" ? "[llength $bits] pins as in the LEF, $arcs timing arc sets" : "$text, $arcs timing arc sets"}]
}

# NETLIST PORTS
# The netlist has no supply ports, since it is written without power pins.
read_verilog $views/$design.v
link_design $design
set ports [lsort [lmap port [get_ports *] {get_name $port}]]
set text [mismatch pins $ports netlist [difference $lef_pins $supply_pins] LEF]
judge [expr {$text eq ""}] netlist_ports [expr {$text eq "" ? "[llength $ports] ports as in the LEF without its supply pins" : $text}]

puts "read back $design.lef and ${design}_{[join $corners ,]}.lib"
