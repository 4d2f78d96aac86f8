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

# Outline: 3:2 at 52% on the final layout; RTL freeze stated 1,450,422 um2 (53.5%), so the range allows the
# regrowth to 52% that closure may need
[[goal]]
figure = "die_area_um2"
min = 1440000
max = 1530000
