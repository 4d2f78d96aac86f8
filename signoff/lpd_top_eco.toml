# Revision 2 of the top, made by the functional ECO on the frozen top's final database
name = "lpd_top-eco"
include = ["signoff/lpd_top.limits.toml", "signoff/lpd_top.common.toml"]
design = "build/eco/lpd_top.json"

[files]
synth = "build/eco/lpd_top/1_synth.v"
odb = "build/eco/lpd_top/6_final.odb"
gds = "build/eco/lpd_top/6_final.gds"

# FROZEN DESIGN
# The netlist and its base layers change with the logic, so they are not kept.
[frozen]
start = "build/lpd_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = []
reason = "revision 2 replaces the fan-in cones of the registers that the slot choice and the ID value feed; every other cell, the clock tree and the pins stay where the frozen top has them"

# ECO TARGETS
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
