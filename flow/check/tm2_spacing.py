import argparse
import sys

import klayout.db as db

# LAYERS
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)

# TM2.bR
WIDE_WIDTH = 5.0
WIDE_SPACING = 5.0
PARALLEL_RUN = 50.0

# Spacings are measured out to this distance for the reported minimum
SEARCH_RANGE = 50.0


def fail(message):
    print(f"FAIL  tm2_spacing: {message}")
    sys.exit(2)


def parallel_run(pair):
    first = pair.first
    second = pair.second
    length = first.length()
    if length == 0:
        return 0.0
    dx = (first.p2.x - first.p1.x) / length
    dy = (first.p2.y - first.p1.y) / length
    start = (second.p1.x - first.p1.x) * dx + (second.p1.y - first.p1.y) * dy
    end = (second.p2.x - first.p1.x) * dx + (second.p2.y - first.p1.y) * dy
    return max(0.0, min(length, max(start, end)) - max(0.0, min(start, end)))


def flat_region(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index)).merged()


# Each pair is found from both of its lines when both are wide, and is kept once
def separation(topmetal2, wide, distance, minimum_projection):
    pairs = topmetal2.separation_check(wide, distance, False, db.Region.Euclidian, None, minimum_projection,
                                       None, False)
    unique = {}
    for pair in pairs.each():
        edges = sorted((min(edge.p1, edge.p2), max(edge.p1, edge.p2)) for edge in (pair.first, pair.second))
        unique.setdefault(str(edges), pair)
    return list(unique.values())


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", default="")
arguments = parser.parse_args()

# READ
layout = db.Layout()
try:
    layout.read(arguments.gds)
except Exception as error:
    fail(f"cannot read {arguments.gds}: {error}")

if arguments.top:
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"no cell {arguments.top} in {arguments.gds}")
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{arguments.gds} has {len(tops)} top cells, name one with --top")
    top = tops[0]

dbu = layout.dbu
print(f"gds {arguments.gds}, top cell {top.name}, dbu {dbu} um")

# SHAPES
# Every level of the hierarchy below the top cell is read into one flat region.
topmetal2 = flat_region(layout, top, TOPMETAL2)
inductor = flat_region(layout, top, INDUCTOR)
if topmetal2.is_empty():
    fail(f"no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]}) shapes under {top.name}")
print(f"tm2_shapes {topmetal2.count()}")

# WIDE LINES
# As the kit's deck derives them: TopMetal2 outside inductors, shrunk and grown back by half the width,
# which leaves only parts wider than 5 um.
half_width = int(round(WIDE_WIDTH / 2 / dbu))
wide = (topmetal2 - inductor).sized(-half_width).sized(half_width).merged()

# SPACING
# Wide lines against every TopMetal2 shape, counted where the edges' parallel run is over 50 um, as the
# kit's deck does with projection_limits(50.001 um, nil). The check runs without shielding. With it, as
# in the deck, each wide line is hidden behind its own TopMetal2 shape and nothing is ever found. Nothing
# can be seen through a third line either, since a TopMetal2 line with its spaces (2 um each) needs 6 um.
minimum_projection = int(round((PARALLEL_RUN + 0.001) / dbu))


violations = separation(topmetal2, wide, int(round(WIDE_SPACING / dbu)), minimum_projection)
for pair in violations:
    box = pair.bbox()
    center_x = (box.left + box.right) / 2 * dbu
    center_y = (box.bottom + box.top) / 2 * dbu
    print(f"violation TM2.bR at ({center_x:.3f}, {center_y:.3f}) um: spacing {pair.distance() * dbu:.3f} um "
          f"over a run of {parallel_run(pair) * dbu:.3f} um, box ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
          f"({box.right * dbu:.3f}, {box.top * dbu:.3f})")

nearby = separation(topmetal2, wide, int(round(SEARCH_RANGE / dbu)), minimum_projection)
spacings = [pair.distance() * dbu for pair in nearby]

# FIGURES
print(f"tm2_wide_lines {wide.count()}")
print(f"tm2_violations {len(violations)}")
if spacings:
    print(f"tm2_min_spacing_um {min(spacings):.3f}")
else:
    print(f"tm2_min_spacing_um none (no wide line within {SEARCH_RANGE:.0f} um of TopMetal2 over a run of "
          f"{PARALLEL_RUN:.0f} um)")

if len(violations) > 0:
    print(f"FAIL  tm2_spacing: {len(violations)} TopMetal2 spacings under {WIDE_SPACING} um next to a line "
          f"wider than {WIDE_WIDTH} um over a run of more than {PARALLEL_RUN} um")
    sys.exit(1)
print("PASS  tm2_spacing")
