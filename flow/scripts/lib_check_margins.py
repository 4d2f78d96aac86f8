#!/usr/bin/env python3
"""Adds a margin per input pin to the setup and hold checks of a timing view."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="Liberty view, rewritten in place")
    parser.add_argument("--margins", required=True, help="pin, setup margin ns, hold margin ns")
    args = parser.parse_args()

    margins = {}
    for number, line in enumerate(open(args.margins), 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"{args.margins}:{number}: expected 3 fields, got {len(fields)}")
        margins[fields[0]] = {"setup": float(fields[1]), "hold": float(fields[2])}

    out = []
    pin = check = None
    changed = 0
    seen = set()
    for line in open(args.lib).read().split("\n"):
        match = re.match(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', line)
        if match:
            pin, check = match.group(1), None
        match = re.match(r"^\s*timing_type\s*:\s*(setup|hold)_(rising|falling)\s*;", line)
        if match:
            check = match.group(1)
        elif re.match(r"^\s*timing_type\s*:", line):
            check = None
        if pin in margins and check and "values" in line:
            if not line.rstrip().endswith(");"):
                sys.exit(f"{args.lib}: a table of {pin} spans lines, which this script does not read")
            margin = margins[pin][check]
            head, body = line.split("values", 1)
            body = re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", lambda value: f"{float(value.group(0)) + margin:.5f}", body)
            line = head + "values" + body
            changed += 1
            seen.add(pin)
        out.append(line)

    unseen = sorted(set(margins) - seen)
    open(args.lib, "w").write("\n".join(out))
    print(f"lib_check_margins: {changed} check tables on {len(seen)} pins; "
          f"{len(unseen)} pins with a margin have no check{': ' + ', '.join(unseen[:5]) if unseen else ''}")


if __name__ == "__main__":
    main()
