#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

TOLERANCE = 0.05  # of the core clock period
WITHIN_TARGET = 95.0  # percent of endpoints
MATCH_TARGET = 0.9  # endpoints found by name in both files


def fail(message):
    print(f"FAIL  correlation: {message}")
    sys.exit(1)


def read_slacks(path):
    if not path.is_file():
        fail(f"missing {path}")
    header = {}
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if line.startswith("# "):
            parts = line[2:].split()
            if len(parts) != 2:
                fail(f"{path}:{number}: cannot read '{line}'")
            header[parts[0]] = parts[1]
            continue
        parts = line.rsplit(None, 1)
        if len(parts) != 2:
            fail(f"{path}:{number}: cannot read '{line}'")
        name, value = parts
        if value == "unconstrained":
            slacks[name] = None
            continue
        try:
            slacks[name] = float(value)
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
    for key in ("stage", "design", "period_ns", "margin_ns"):
        if key not in header:
            fail(f"{path} lacks the header line '# {key}'")
    if not slacks:
        fail(f"{path} has no endpoints")
    return header, slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimated", type=Path)
    parser.add_argument("extracted", type=Path)
    args = parser.parse_args()

    estimated_header, estimated = read_slacks(args.estimated)
    extracted_header, extracted = read_slacks(args.extracted)
    if estimated_header["design"] != extracted_header["design"]:
        fail(f"designs differ: {estimated_header['design']} and {extracted_header['design']}")
    period = float(extracted_header["period_ns"])
    if abs(float(estimated_header["period_ns"]) - period) > 1e-6:
        fail(f"periods differ: {estimated_header['period_ns']} and {extracted_header['period_ns']} ns")
    tolerance = TOLERANCE * period
    margin = float(estimated_header["margin_ns"])

    # MATCHING
    matched = sorted(set(estimated) & set(extracted))
    print(f"FIGURE endpoints {len(extracted)}")
    print(f"{len(estimated)} endpoints at {estimated_header['stage']} ({args.estimated}), {len(extracted)} at "
          f"{extracted_header['stage']} ({args.extracted}), {len(matched)} matched by name")
    if len(matched) < MATCH_TARGET * max(len(estimated), len(extracted)):
        fail(f"only {len(matched)} endpoints match by name, under {MATCH_TARGET * 100:.0f} % of "
             f"{max(len(estimated), len(extracted))}")
    compared = [name for name in matched if estimated[name] is not None or extracted[name] is not None]
    one_sided = [name for name in compared if estimated[name] is None or extracted[name] is None]
    if not compared:
        fail("no matched endpoint has a setup check")

    # SLACK DIFFERENCES
    # An endpoint with a setup check on one side only counts as outside the tolerance.
    both = [name for name in compared if name not in one_sided]
    differences = sorted(((extracted[name] - estimated[name], name) for name in both), key=lambda item: item[0])
    within = sum(1 for difference, name in differences if abs(difference) <= tolerance + 1e-9)
    within_pct = 100.0 * within / len(compared)
    new_failures = [name for name in both if estimated[name] >= margin and extracted[name] < 0.0]
    shifts = [difference for difference, name in differences]
    print(f"{len(compared)} endpoints with a setup check, {len(one_sided)} of them on one side only")
    print(f"extracted minus estimated slack: median {shifts[len(shifts) // 2]:+.3f} ns, "
          f"range {shifts[0]:+.3f} to {shifts[-1]:+.3f} ns")
    print(f"endpoints within {tolerance:.3f} ns ({TOLERANCE * 100:.0f} % of the {period:.3f} ns period): "
          f"{within} of {len(compared)}")
    print("largest differences (estimated, extracted slack in ns):")
    for difference, name in sorted(differences, key=lambda item: -abs(item[0]))[:10]:
        print(f"  {name} {estimated[name]:.3f} {extracted[name]:.3f} ({difference:+.3f})")
    for name in one_sided[:10]:
        print(f"  {name} {estimated[name]} {extracted[name]} (setup check on one side only)")
    for name in new_failures:
        print(f"  new failure {name}: {estimated[name]:.3f} ns at {estimated_header['stage']} "
              f"(margin {margin:.3f} ns), {extracted[name]:.3f} ns extracted")
    print(f"FIGURE correlation_within_pct {within_pct:.1f}")
    print(f"FIGURE correlation_new_failures {len(new_failures)}")

    # TARGETS
    failed = False
    if within_pct >= WITHIN_TARGET:
        print(f"PASS  correlation_within: {within_pct:.1f} % of endpoints within {tolerance:.3f} ns "
              f"(target {WITHIN_TARGET:.0f} %)")
    else:
        print(f"FAIL  correlation_within: {within_pct:.1f} % of endpoints within {tolerance:.3f} ns "
              f"(target {WITHIN_TARGET:.0f} %)")
        failed = True
    if not new_failures:
        print(f"PASS  correlation_new_failures: no endpoint that met the {margin:.3f} ns margin fails after extraction")
    else:
        print(f"FAIL  correlation_new_failures: {len(new_failures)} of {len(both)} endpoints met the {margin:.3f} ns "
              "margin and fail after extraction")
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
