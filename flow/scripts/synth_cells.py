#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: synth_cells.py synth_stat.txt")
text = open(sys.argv[1]).read()

# With kept hierarchy the table after "design hierarchy" counts the whole design.
tables = re.split(r"\n(?==== )", text)
summary = [table for table in tables if "=== design hierarchy ===" in table] or tables[-1:]
lines = summary[-1].splitlines()
start = [i for i, line in enumerate(lines) if re.match(r"^\s+\d+\s+\S+\s+cells$", line)]
if not start:
    sys.exit(f"synth_cells.py: no cell table in {sys.argv[1]}")

counts = {}
for line in lines[start[-1] + 1:]:
    match = re.match(r"^\s+(\d+)\s+[\d.Ee+-]+\s+(\S+)\s*$", line)
    if not match or match.group(2) == "submodules":
        break
    counts[match.group(2)] = int(match.group(1))
if not counts:
    sys.exit(f"synth_cells.py: no cell counts in {sys.argv[1]}")

buffers = sum(n for cell, n in counts.items() if cell.startswith("sg13g2_buf_"))
ties = sum(n for cell, n in counts.items() if cell.startswith("sg13g2_tie"))
macros = sum(n for cell, n in counts.items() if not cell.startswith("sg13g2_"))
flops = sum(n for cell, n in counts.items() if re.match(r"sg13g2_s?df", cell))
gates = sum(n for cell, n in counts.items() if re.match(r"sg13g2_s?lgcp", cell))
logic = sum(counts.values()) - buffers - ties - macros
print(f"cells {logic} (without {buffers} buffers, {ties} ties and {macros} macros or blocks)")
print(f"flops {flops}")
print(f"clock_gates {gates}")
for cell, n in sorted(counts.items()):
    if not cell.startswith("sg13g2_"):
        print(f"macro {cell} {n}")
