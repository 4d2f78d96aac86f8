#!/usr/bin/env python3
"""Which GDS layers an ECO changed: compares the top cell of two streamed layouts.

The top cell holds the routing as shapes and every cell, SRAM, partition and via as an instance. An
instance that is only in one layout changes every layer that its master draws, its children included;
a top-cell shape that is only in one layout changes its own layer. Layers are named from the kit's layer
properties. The script fails on a missing file or cell, and when the two layouts are the same, since an
ECO that changes nothing is an error in the inputs.
"""
import argparse
import collections
import re
import sys

import klayout.db as db


def layer_names(lyp):
    names = {}
    text = open(lyp).read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<@]*)", text):
        source = source.strip()
        if re.fullmatch(r"\d+/\d+", source):
            names.setdefault(source, name)
    return names


def read(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds_layer_diff.py: no cell {top_name} in {path}")
    return layout, top


def instances(layout, top):
    found = collections.Counter()
    for inst in top.each_inst():
        # Cell indexes differ between layouts, so an instance is keyed by its master's name and placement
        array = (str(inst.a), str(inst.b), inst.na, inst.nb) if inst.is_regular_array() else ()
        found[(inst.cell.name, str(inst.cplx_trans)) + array] += 1
    return found


def shapes(layout, top):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = f"{info.layer}/{info.datatype}"
        counter = collections.Counter()
        for shape in top.shapes(index).each():
            counter[str(shape)] += 1
        if counter:
            found[key] = counter
    return found


def master_layers(layout, name, cache):
    if name not in cache:
        cell = layout.cell(name)
        drawn = set()
        for index in layout.layer_indexes():
            if not cell.bbox_per_layer(index).empty():
                info = layout.get_info(index)
                drawn.add(f"{info.layer}/{info.datatype}")
        cache[name] = drawn
    return cache[name]


def kind(name):
    if re.match(r"sg13g2_(fill|decap)", name):
        return "fill cells"
    if name.startswith("sg13g2_antenna"):
        return "diodes"
    if name.startswith("sg13g2_"):
        return "cells"
    if re.match(r"(?i)via", name):
        return "vias"
    return "macros"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyp", required=True)
    args = parser.parse_args()

    names = layer_names(args.lyp)
    if not names:
        sys.exit(f"gds_layer_diff.py: no layer names in {args.lyp}")
    before, before_top = read(args.before, args.top)
    after, after_top = read(args.after, args.top)

    # INSTANCES
    old = instances(before, before_top)
    new = instances(after, after_top)
    removed = old - new
    added = new - old
    per_layer = collections.defaultdict(lambda: collections.Counter())
    per_kind = collections.Counter()
    caches = ({}, {})
    for sign, changed, layout, cache in (("added", added, after, caches[1]), ("removed", removed, before, caches[0])):
        for key, count in changed.items():
            master = key[0]
            per_kind[(kind(master), sign)] += count
            for layer in master_layers(layout, master, cache):
                per_layer[layer][f"{kind(master)} {sign}"] += count
    print(f"instances: {sum(old.values())} before, {sum(new.values())} after")
    for (what, sign), count in sorted(per_kind.items()):
        print(f"instances {sign}: {count} {what}")

    # TOP-CELL SHAPES
    old_shapes = shapes(before, before_top)
    new_shapes = shapes(after, after_top)
    for layer in sorted(set(old_shapes) | set(new_shapes)):
        gone = old_shapes.get(layer, collections.Counter()) - new_shapes.get(layer, collections.Counter())
        came = new_shapes.get(layer, collections.Counter()) - old_shapes.get(layer, collections.Counter())
        if gone:
            per_layer[layer]["shapes removed"] += sum(gone.values())
        if came:
            per_layer[layer]["shapes added"] += sum(came.values())

    every = set(names) | set(per_layer)
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            every.add(f"{info.layer}/{info.datatype}")
    drawn = set()
    for layout, top in ((before, before_top), (after, after_top)):
        for index in layout.layer_indexes():
            if not top.bbox_per_layer(index).empty():
                info = layout.get_info(index)
                drawn.add(f"{info.layer}/{info.datatype}")

    def order(key):
        layer, datatype = key.split("/")
        return int(layer), int(datatype)

    print("changed layers (layer, GDS number, what changed on it):")
    for layer in sorted(per_layer, key=order):
        what = ", ".join(f"{count} {item}" for item, count in sorted(per_layer[layer].items()))
        print(f"  changed    {names.get(layer, 'unnamed'):24s} {layer:8s} {what}")
    unchanged = sorted(drawn - set(per_layer), key=order)
    for layer in unchanged:
        print(f"  unchanged  {names.get(layer, 'unnamed'):24s} {layer}")
    print(f"gds_layer_diff.py: {len(per_layer)} layers changed, {len(unchanged)} drawn layers unchanged")
    if not per_layer:
        sys.exit("gds_layer_diff.py: the two layouts have the same top cell")


if __name__ == "__main__":
    main()
