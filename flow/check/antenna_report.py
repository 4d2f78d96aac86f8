import re
import sys
import xml.etree.ElementTree as ElementTree

# RATIOS
# The cumulative ratio that each rule of the deck compares, by rule name
METAL_RATIOS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIA_RATIOS = {
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}
RATIO_TAGS = {}
for layer, tag in METAL_RATIOS.items():
    RATIO_TAGS[f"Ant.b_{layer}"] = tag
    RATIO_TAGS[f"Ant.e_{layer}"] = tag
for layer, tag in VIA_RATIOS.items():
    RATIO_TAGS[f"Ant.d_{layer}"] = tag
    RATIO_TAGS[f"Ant.f_{layer}"] = tag
RULES = ["Ant.a", "Ant.c"] + list(RATIO_TAGS) + ["Ant.g", "Ant.h", "Ant.i"]

# A metal ratio (Ant.b) up to 220 may stand against the limit of 200, as the sign-off command's notes for
# this kit allow with the strict deck (signoff help closing, ihp-sg13g2). Every other violation fails.
TOLERATED_RULE = re.compile(r"^Ant\.b_")
TOLERATED_LIMIT = 200.0
TOLERATED_RATIO = 220.0


def fail(message):
    print(f"FAIL  antenna: {message}")
    sys.exit(2)


if len(sys.argv) != 2:
    fail("usage: antenna_report.py REPORT.lyrdb")
report = sys.argv[1]

# READ
try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read {report}: {error}")
if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
    fail(f"{report} is not a KLayout report database")

limits = {}
for category in root.find("categories").iter("category"):
    name = category.findtext("name", "")
    match = re.search(r"[=:] *([0-9]+(?:\.[0-9]+)?)\.? *$", category.findtext("description", ""))
    limits[name] = float(match.group(1)) if match else None
missing = [rule for rule in RULES if rule not in limits]
if missing:
    fail(f"{report} lacks the rules {', '.join(missing)}, so the deck did not run to its end")
if limits.get("Ant.b_Metal1") != TOLERATED_LIMIT:
    fail(f"the deck gives Ant.b a limit of {limits.get('Ant.b_Metal1')}, not the {TOLERATED_LIMIT} that the "
         f"allowance of {TOLERATED_RATIO} is set against")

# ITEMS
counts = {}
tolerated = {}
worst = {}
gates = set()
failing_gates = set()
for item in root.find("items").iter("item"):
    rule = item.findtext("category", "").strip("'")
    if rule not in limits:
        fail(f"an item of {report} has the unknown rule '{rule}'")
    values = [value.text or "" for value in item.iter("value")]
    shape = next((value for value in values if re.match(r"^(polygon|box|edge-pair|edge): ", value)), None)
    if shape is None:
        fail(f"an item of rule {rule} has no shape: {values}")
    ratio = None
    tag = RATIO_TAGS.get(rule)
    if tag:
        for value in values:
            match = re.match(rf"^\[#{tag}\] float: (\S+)$", value)
            if match:
                ratio = float(match.group(1))
        if ratio is None:
            fail(f"an item of rule {rule} at {shape} gives no {tag}")
    counts[rule] = counts.get(rule, 0) + 1
    gates.add(shape)
    if ratio is not None and (rule not in worst or ratio > worst[rule][0]):
        worst[rule] = (ratio, shape)
    if TOLERATED_RULE.match(rule) and ratio <= TOLERATED_RATIO:
        tolerated[rule] = tolerated.get(rule, 0) + 1
    else:
        failing_gates.add(shape)

# REPORT
print(f"report {report}")
print(f"{'rule':16} {'limit':>8} {'count':>7} {'tolerated':>9} {'worst ratio':>12}  worst at")
for rule in RULES:
    if rule not in counts:
        continue
    ratio, shape = worst.get(rule, (None, ""))
    limit = limits[rule]
    print(f"{rule:16} {limit if limit is not None else '':>8} {counts[rule]:>7} {tolerated.get(rule, 0):>9} "
          f"{f'{ratio:.1f}' if ratio is not None else '':>12}  {shape}")

total = sum(counts.values())
allowed = sum(tolerated.values())
metal_worst = max((worst[rule][0] for rule in worst if TOLERATED_RULE.match(rule)), default=None)
print(f"antenna_violations {total}")
print(f"antenna_tolerated {allowed}")
print(f"antenna_failing {total - allowed}")
print(f"antenna_gates {len(gates)}")
print(f"antenna_failing_gates {len(failing_gates)}")
print(f"antenna_worst_metal_ratio {f'{metal_worst:.1f}' if metal_worst is not None else 'none'}")

if total - allowed > 0:
    print(f"FAIL  antenna: {total - allowed} violations of the strict deck beyond the allowance of "
          f"{TOLERATED_RATIO:.0f} on metal ratios")
    sys.exit(1)
print(f"PASS  antenna: {allowed} metal ratios between {TOLERATED_LIMIT:.0f} and {TOLERATED_RATIO:.0f}, no other "
      f"violation")
