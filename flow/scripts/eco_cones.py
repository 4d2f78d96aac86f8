#!/usr/bin/env python3
import argparse
import json
import re
import sys

# Registers, clock gates, macros and the partition end a cone; every other kit cell is copied.
BOUNDARY = re.compile(r"^(sg13g2_(s?dfrbpq?|sdfbbp|dlh|dll|s?lgcp)\w*|RM_\w+|lpd_partition)$")


def tcl_word(text):
    return "{" + text + "}"


# The database keeps brackets of hierarchical instance names escaped.
def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description="fan-in cones of named registers, as Tcl data for eco_function.tcl")
    parser.add_argument("--netlist", required=True, help="flat netlist of the new revision, as Yosys JSON")
    parser.add_argument("--registers", required=True, help="file of register name patterns, one a line")
    parser.add_argument("--prefix", required=True, help="prefix of the new cell and net names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    tops = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit("eco_cones.py: the netlist must hold exactly one top module")
    top = tops[0]

    patterns = []
    with open(args.registers) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                patterns.append(line)
    if not patterns:
        sys.exit(f"eco_cones.py: no register pattern in {args.registers}")

    # DRIVERS
    drivers = {}
    for name, port in top["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                drivers[bit] = ("port", name if len(port["bits"]) == 1 else f"{name}[{index}]")
    cells = top["cells"]
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            sys.exit(f"eco_cones.py: cell {name} of type {cell['type']} has no port directions")
        for pin, bits in cell["connections"].items():
            if directions[pin] == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = ("cell", name, pin)

    # ENDPOINTS
    # Only * is a wildcard, since register names hold brackets.
    matchers = {pattern: re.compile(".*".join(re.escape(part) for part in pattern.split("*"))) for pattern in patterns}
    endpoints = []
    matched = set()
    for name, cell in sorted(cells.items()):
        if not BOUNDARY.match(cell["type"]) or not cell["type"].startswith("sg13g2_"):
            continue
        hits = [pattern for pattern in patterns if matchers[pattern].fullmatch(name)]
        if hits:
            matched.update(hits)
            endpoints.append(name)
    unmatched = [pattern for pattern in patterns if pattern not in matched]
    if unmatched:
        sys.exit(f"eco_cones.py: no register matches {' '.join(unmatched)}")

    # CONES
    copied = []
    seen = set()
    leaves = {}
    constants = {}
    work = []
    for name in endpoints:
        cell = cells[name]
        bits = cell["connections"]["D"]
        work.extend(bits)
    nets = {}

    def net_of(bit):
        if bit in ("0", "1"):
            constants.setdefault(bit, None)
            return f"const{bit}"
        if bit == "x" or bit == "z":
            sys.exit(f"eco_cones.py: an undriven bit ({bit}) in a copied cone")
        driver = drivers.get(bit)
        if driver is None:
            sys.exit(f"eco_cones.py: bit {bit} has no driver")
        if driver[0] == "port":
            leaves[bit] = ("port", driver[1])
            return f"leaf{bit}"
        cell = cells[driver[1]]
        if BOUNDARY.match(cell["type"]):
            leaves[bit] = ("pin", db_name(driver[1]), driver[2])
            return f"leaf{bit}"
        nets.setdefault(bit, f"{args.prefix}n{len(nets)}")
        return f"new{bit}"

    while work:
        bit = work.pop()
        key = net_of(bit)
        if not key.startswith("new"):
            continue
        _, name, _ = drivers[bit]
        if name in seen:
            continue
        seen.add(name)
        copied.append(name)
        cell = cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                work.extend(bits)

    # TCL DATA
    lines = ["# Written by flow/scripts/eco_cones.py from " + args.netlist, ""]
    lines.append(f"set eco_prefix {tcl_word(args.prefix)}")
    lines.append("set eco_cells {")
    for name in sorted(copied):
        cell = cells[name]
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            if len(bits) != 1:
                sys.exit(f"eco_cones.py: pin {pin} of {name} is {len(bits)} bits wide")
            bit = bits[0]
            key = net_of(bit) if not (isinstance(bit, int) and bit in nets) else f"new{bit}"
            pins.append(f"{pin} {key}")
        lines.append(f"  {{{tcl_word(name)} {cell['type']} {{{' '.join(pins)}}}}}")
    lines.append("}")
    lines.append("set eco_leaves {")
    for bit, leaf in sorted(leaves.items()):
        lines.append(f"  leaf{bit} {{{' '.join(tcl_word(part) for part in leaf)}}}")
    lines.append("}")
    lines.append("set eco_nets {")
    for bit, net in sorted(nets.items()):
        lines.append(f"  new{bit} {tcl_word(net)}")
    lines.append("}")
    lines.append("set eco_constants {" + " ".join(f"const{value}" for value in sorted(constants)) + "}")
    lines.append("set eco_endpoints {")
    for name in endpoints:
        bit = cells[name]["connections"]["D"][0]
        lines.append(f"  {{{tcl_word(db_name(name))} D {net_of(bit)}}}")
    lines.append("}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_cones.py: {len(endpoints)} registers, {len(copied)} cells, {len(nets)} nets, "
          f"{len(leaves)} leaves, {len(constants)} constants")


if __name__ == "__main__":
    main()
