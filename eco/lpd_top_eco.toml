# Revision 2 of the top, made by the functional ECO on the frozen top's final database
name = "lpd_top-eco"
include = ["signoff/lpd_top.limits.toml", "signoff/lpd_top.common.toml"]
design = "build/eco/lpd_top.json"

[vars]
partition = "lpd_partition"

[files]
synth = "build/eco/lpd_top/1_synth.v"
odb = "build/eco/lpd_top/6_final.odb"
gds = "build/eco/lpd_top/6_final.gds"

# FROZEN DESIGN
# The netlist and its base layers change with the logic, so they are not kept. The only start cells that
# leave are the gates and repair buffers of the replaced cones, all in the sequencer and the register
# file; registers keep their names and places.
[frozen]
start = "build/lpd_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_sequencer._*", "u_sequencer.place*", "u_sequencer.wire*", "u_regfile._*", "u_regfile.place*", "u_regfile.wire*"]
reason = "revision 2 replaces the fan-in cones of the registers that the slot choice and the ID value feed; the old cones' gates and repair buffers, in the sequencer and the register file alone, are removed, and every other cell, the clock tree and the pins stay where the frozen top has them"

# ECO TARGETS
# The functional cut copies 522 cells and gives each of their 293 inputs a buffer. 240 far inputs get a
# second buffer and three start nets at the fanout limit a further one, 1,058 cells in all. Repair added
# 129 more in trial 17 of the ECO record, whose second round changed nothing (1,187 in all). The old
# cones held 434 cells. Nets routed again are the new ones, the start nets that gain a branch and those
# that the router moves beside them, 2,706 in trial 17.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "cells_removed"
max = 500

[[goal]]
figure = "nets_rerouted"
max = 4500
