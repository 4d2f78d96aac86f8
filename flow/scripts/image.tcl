set name $::env(IMAGE)
read_db [file normalize $::env(BUILD)/$name.odb]

# LAYOUT PICTURE
# The placed picture leaves out signal wires and the upper grid so that cells and macros show. The routed
# one shows the signal wires and leaves out only the supply nets.
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
if {$name eq "3_place"} {
  lappend options -display_option {Nets/Signal false} -display_option {Layers/TopMetal1 false} -display_option {Layers/Metal5 false}
}
set height [expr {[[[ord::get_db_block] getDieArea] dy] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
save_image {*}$options -resolution [expr {$height / 1200.0}] [file normalize $::env(BUILD)/reports/$name.png]
