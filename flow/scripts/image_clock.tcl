read_db [file normalize $::env(BUILD)/6_final.odb]

# CLOCK PICTURE
# Clock nets only, over the macros, so that the trunks and the trees of each band show.
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false}
  -display_option {Nets/Clock true} -display_option {Layers/TopMetal1 false}
  -display_option {Layers/TopMetal2 false}}
set height [expr {[[[ord::get_db_block] getDieArea] dy] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
save_image {*}$options -resolution [expr {$height / 1200.0}] [file normalize $::env(IMAGE_OUTPUT)]
