import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
METAL1 = (8, 0)

# Each case is a pair of lines (left, bottom, right, top in um). The second line is drawn in a child
# cell, so that the check must read through the hierarchy.
CASES = {
    "tm2_wide_spaced": (TOPMETAL2, (0, 0, 10, 100), (16, 0, 26, 100)),
    "tm2_wide_short_run": (TOPMETAL2, (0, 0, 10, 100), (13, 60, 23, 160)),
    "tm2_narrow_close": (TOPMETAL2, (0, 0, 4, 100), (7, 0, 11, 100)),
    "tm2_run_50": (TOPMETAL2, (0, 0, 10, 100), (14, 50, 24, 150)),
    "tm2_wide_close": (TOPMETAL2, (0, 0, 10, 60), (14, 0, 24, 60)),
    "tm2_wide_narrow_close": (TOPMETAL2, (0, 0, 10, 60), (14, 0, 18, 60)),
    "tm2_empty": (METAL1, (0, 0, 10, 100), (16, 0, 26, 100)),
}

output_dir = sys.argv[1]
os.makedirs(output_dir, exist_ok=True)

for name, (layer, first, second) in CASES.items():
    layout = db.Layout()
    layout.dbu = 0.001
    index = layout.layer(*layer)
    top = layout.create_cell(name)
    child = layout.create_cell(f"{name}_line")
    top.shapes(index).insert(db.DBox(*first))
    child.shapes(index).insert(db.DBox(*second))
    top.insert(db.DCellInstArray(child.cell_index(), db.DTrans()))
    layout.write(os.path.join(output_dir, f"{name}.gds"))
    print(f"wrote {output_dir}/{name}.gds")

# A file that is not GDS must not be judged
with open(os.path.join(output_dir, "tm2_unreadable.gds"), "w") as unreadable:
    unreadable.write("not a layout\n")
print(f"wrote {output_dir}/tm2_unreadable.gds")
