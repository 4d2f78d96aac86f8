read_db [file normalize $::env(BUILD)/3_place.odb]

# PLACED LAYOUT PICTURE
set height [expr {[[[ord::get_db_block] getDieArea] dy] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
save_image -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Layers/TopMetal1 false} -display_option {Layers/Metal5 false} -resolution [expr {$height / 1200.0}] [file normalize $::env(BUILD)/reports/3_place.png]
