kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Outline: 3:2 at 52% with three macros (288,802 um2) and about 345,000 um2 of standard cells with spares,
# a die of about 1,250,000 um2; the range covers 51 to 53% and 4% on the cell area
[[goal]]
figure = "die_area_um2"
min = 1190000
max = 1300000
