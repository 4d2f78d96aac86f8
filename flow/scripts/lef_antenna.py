#!/usr/bin/env python3
"""Adds the gate and diffusion area behind each pin of a block's abstract LEF."""
import argparse
import re
import sys
from collections import defaultdict


def cell_areas(paths):
    gate = {}
    diff = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                table = gate if words[0] == "ANTENNAGATEAREA" else diff
                # Several LAYER entries give the same pin's area again
                table[(macro, pin)] = max(table.get((macro, pin), 0.0), float(words[1]))
    return gate, diff


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract LEF, rewritten in place")
    parser.add_argument("--pins", required=True, help="pin, direction, master, pin of master, its direction")
    parser.add_argument("cells", nargs="+", help="LEF files of the cells and macros inside")
    args = parser.parse_args()

    gate, diff = cell_areas(args.cells)
    pin_gate = defaultdict(float)
    pin_diff = defaultdict(float)
    directions = {}
    for number, line in enumerate(open(args.pins), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            sys.exit(f"{args.pins}:{number}: expected 5 fields, got {len(fields)}")
        port, direction, master, mterm, mterm_direction = fields
        directions[port] = direction
        if mterm_direction == "INPUT":
            # An antenna diode's pin has diffusion and no gate
            if (master, mterm) in gate:
                pin_gate[port] += gate[(master, mterm)]
            elif (master, mterm) in diff:
                pin_diff[port] += diff[(master, mterm)]
            else:
                sys.exit(f"{args.pins}:{number}: neither gate nor diffusion area for {master}/{mterm}")
        elif mterm_direction == "OUTPUT":
            pin_diff[port] += diff.get((master, mterm), 0.0)

    lines = open(args.lef).read().split("\n")
    out = []
    added = 0
    pin = None
    for line in lines:
        out.append(line)
        match = re.match(r"^\s*PIN (\S+)\s*$", line)
        if match:
            pin = match.group(1)
        if pin and re.match(r"^\s*USE SIGNAL ;\s*$", line):
            if pin_diff.get(pin):
                out.append(f"    ANTENNADIFFAREA {pin_diff[pin]:.4f} ;")
            if pin_gate.get(pin):
                out.append("    ANTENNAMODEL OXIDE1 ;")
                out.append(f"    ANTENNAGATEAREA {pin_gate[pin]:.4f} ;")
            added += 1
            pin = None
    inputs = [port for port, direction in directions.items() if direction == "INPUT" and pin_gate.get(port)]
    lef_pins = {match.group(1) for match in (re.match(r"^\s*PIN (\S+)\s*$", line) for line in lines) if match}
    missing = [port for port in inputs if port not in lef_pins]
    if missing:
        sys.exit(f"{args.lef}: no PIN for {len(missing)} loaded inputs, first {missing[0]}")
    open(args.lef, "w").write("\n".join(out))
    print(f"lef_antenna: {added} signal pins, {len(inputs)} inputs with gate area, "
          f"{sum(1 for value in pin_diff.values() if value)} outputs with diffusion area")


if __name__ == "__main__":
    main()
