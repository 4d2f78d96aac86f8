import os
import sys

import klayout.db as db

# LAYERS
ACTIV = (1, 0)
GATPOLY = (5, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

# Input A of sg13g2_inv_1 and of sg13g2_antennanp, from the kit's LEF (um)
INVERTER_PIN = (0.31, 1.52, 0.625, 1.85)
DIODE_PIN = (0.38, 1.13, 0.63, 2.68)

# Each case drives the inverter's input from a Metal1 wire that runs left along the pin's height. The
# wire's length gives the Metal1 to gate area ratio. A diode on Metal1 clears the net, and a diode that
# only Metal2 reaches does not clear it in the strict deck.
CASES = {
    "antenna_long_wire": dict(ratio=500, diode=None),
    "antenna_tolerated": dict(ratio=210, diode=None),
    "antenna_diode": dict(ratio=500, diode="metal1"),
    "antenna_diode_above": dict(ratio=500, diode="metal2"),
}

stdcell_gds = sys.argv[1]
output_dir = sys.argv[2]
os.makedirs(output_dir, exist_ok=True)

library = db.Layout()
library.read(stdcell_gds)
dbu = library.dbu


def region(cell, layer):
    return db.Region(cell.begin_shapes_rec(library.find_layer(*layer))).merged()


# INVERTER INPUT
# Gate area and the Metal1 already on the input, as the deck measures them
inverter = library.cell("sg13g2_inv_1")
gate_area = (region(inverter, GATPOLY) & region(inverter, ACTIV)).area() * dbu * dbu
pin_box = db.Box(*(round(value / dbu) for value in INVERTER_PIN))
input_metal1 = region(inverter, METAL1).interacting(db.Region(pin_box))
print(f"sg13g2_inv_1 gate area {gate_area:.4f} um2, input Metal1 {input_metal1.area() * dbu * dbu:.4f} um2")

for name, case in CASES.items():
    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell(name)

    # CELLS
    placed = {}
    for cell_name in ("sg13g2_inv_1", "sg13g2_antennanp"):
        if cell_name == "sg13g2_antennanp" and case["diode"] is None:
            continue
        target = layout.create_cell(cell_name)
        target.copy_tree(library.cell(cell_name))
        placed[cell_name] = target

    # WIRE
    wire_height = pin_box.height()
    wanted_area = case["ratio"] * gate_area / (dbu * dbu)
    length = int(round((wanted_area - input_metal1.area()) / wire_height))
    wire = db.Box(pin_box.left - length, pin_box.bottom, pin_box.left, pin_box.top)
    metal1 = layout.layer(*METAL1)
    top.shapes(metal1).insert(wire)
    top.insert(db.CellInstArray(placed["sg13g2_inv_1"].cell_index(), db.Trans()))

    # DIODE
    if case["diode"] == "metal1":
        offset = wire.left + round(20 / dbu)
        top.insert(db.CellInstArray(placed["sg13g2_antennanp"].cell_index(), db.Trans(offset, 0)))
    if case["diode"] == "metal2":
        offset = wire.left - round(20 / dbu)
        top.insert(db.CellInstArray(placed["sg13g2_antennanp"].cell_index(), db.Trans(offset, 0)))
        diode_center = round((DIODE_PIN[0] + DIODE_PIN[2]) / 2 / dbu) + offset
        wire_center = wire.left + round(0.2 / dbu)
        middle = wire.center().y
        cut = round(0.095 / dbu)
        landing = round(0.15 / dbu)
        for x in (diode_center, wire_center):
            layout_via = db.Box(x - cut, middle - cut, x + cut, middle + cut)
            top.shapes(layout.layer(*VIA1)).insert(layout_via)
            top.shapes(metal1).insert(db.Box(x - landing, middle - landing, x + landing, middle + landing))
        top.shapes(layout.layer(*METAL2)).insert(db.Box(diode_center - landing, middle - landing,
                                                        wire_center + landing, middle + landing))

    net_metal1 = db.Region(wire) + input_metal1
    ratio = net_metal1.merged().area() / (gate_area / (dbu * dbu))
    layout.write(os.path.join(output_dir, f"{name}.gds"))
    print(f"wrote {output_dir}/{name}.gds, Metal1 wire {length * dbu:.2f} um, Metal1 ratio {ratio:.1f}, "
          f"diode {case['diode'] or 'none'}")
