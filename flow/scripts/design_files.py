#!/usr/bin/env python3
import glob
import json
import sys

if len(sys.argv) != 2:
    sys.exit("usage: design_files.py designs/NAME.json")

with open(sys.argv[1]) as handle:
    patterns = json.load(handle)["files"]

files = []
for pattern in patterns:
    matches = sorted(glob.glob(pattern))
    if not matches:
        sys.exit(f"design_files.py: {pattern} in {sys.argv[1]} matches no file")
    files += [name for name in matches if name not in files]
print(" ".join(files))
