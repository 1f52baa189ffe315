#!/usr/bin/env python3
# violations of the strict antenna deck, one line a gate with the ratio of its highest layer
# A report that does not parse, or lacks the deck's last rules, fails.
import re
import sys
import xml.etree.ElementTree as tree

report, top, allowance = sys.argv[1], sys.argv[2], float(sys.argv[3])
root = tree.parse(report).getroot()
if root.tag != "report-database" or root.findtext("top-cell") != top:
    sys.exit(f"{report} is not a report on {top}")
limits = {}
for category in root.find("categories").iter("category"):
    match = re.search(r"[=:] ([0-9]+(?:\.[0-9]+)?)\.?$", category.findtext("description"))
    limits[category.findtext("name")] = float(match.group(1)) if match else None
for name in ("Ant.b_TopMetal2", "Ant.d_TopVia2", "Ant.i"):
    if name not in limits:
        sys.exit(f"{report} has no rule {name}, so the deck did not finish")

ratio_keys = {"Ant.b": r"m1_ratio|sum_m1_\w+", "Ant.d": r"sum_v1\w*"}
gates = {}
for item in root.find("items").iter("item"):
    category = item.findtext("category").strip("'")
    rule = category.split("_")[0]
    gate = None
    ratios = {}
    for value in item.iter("value"):
        if match := re.fullmatch(r"polygon: \((.*)\)", value.text):
            points = [tuple(map(float, point.split(","))) for point in match.group(1).split(";")]
            gate = tuple(round(sum(axis) / len(points), 2) for axis in zip(*points))
        elif match := re.fullmatch(r"\[#(\w+)\] float: (\S+)", value.text):
            ratios[match.group(1)] = float(match.group(2))
        else:
            sys.exit(f"unparsed value in {report}: {value.text}")
    keys = [key for key in ratios if rule in ratio_keys and re.fullmatch(ratio_keys[rule], key)]
    ratio = max((ratios[key] for key in keys), default=None)
    entry = gates.setdefault((rule, gate), {"first": category, "ratio": ratio, "limit": limits[category]})
    if ratio is not None and entry["ratio"] is not None:
        entry["ratio"] = max(entry["ratio"], ratio)

over = 0
largest = {}
for (rule, gate), entry in sorted(gates.items(), key=lambda pair: pair[1]["first"]):
    ratio, limit = entry["ratio"], entry["limit"]
    allowed = limit * (1 + allowance / 100) if limit is not None else None
    stands = ratio is not None and allowed is not None and ratio <= allowed
    over += not stands
    if ratio is not None:
        largest[rule] = max(largest.get(rule, 0), ratio)
    shown = "no ratio" if ratio is None else f"ratio {ratio:.1f}"
    print(f"{entry['first']}: {shown}, limit {limit}, gate at {gate}{'' if stands else ', over the allowance'}")
print(f"strict antenna deck: violations {len(gates)}, largest ratio "
      + (", ".join(f"{ratio:.1f} ({rule})" for rule, ratio in sorted(largest.items())) or "none"))
if over:
    sys.exit(f"STRICT ANTENNA FAIL: {over} of {len(gates)} violations over {allowance:g}% above the deck's limit")
print(f"STRICT ANTENNA PASS: no violation over {allowance:g}% above the deck's limit")
