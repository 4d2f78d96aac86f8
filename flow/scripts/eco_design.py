#!/usr/bin/env python3
import json
import sys

# The design file of a patched copy: sources, bench and model are taken from the copy, while the
# specification, flow settings and constraints stay those of the project.
if len(sys.argv) != 4:
    sys.exit("usage: eco_design.py DESIGN.json COPY_ROOT OUT.json")
source, root, out = sys.argv[1:]
with open(source) as handle:
    design = json.load(handle)
design["files"] = [f"{root}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{root}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{root}/{design['model']}"
with open(out, "w") as handle:
    json.dump(design, handle, indent=1)
    handle.write("\n")
