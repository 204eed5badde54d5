#!/usr/bin/env python3
"""Antenna ratios on a GDS, from the report of the strict antenna deck.

Usage: check_antenna_gds.py LEVEL REPORT

The deck is the kit's antenna deck with a diode or driver counted only from
the metal layer that joins it to the gate (scripts/antenna_gds.mk writes it
at run time). It reads the whole GDS, the metal and gates inside macros and
partitions too, which check_antennas does not see. Its report gives, for
each gate over a limit, the layer, the ratio on each layer and the cumulated
ratios.

A cumulated metal ratio (Ant.b) up to ANTENNA_STANDING (220) against the
limit of 200 stands and is listed; any larger ratio, and any item of any
other rule, fails. Gates that share every ratio lie on one net, so faults are
counted by net. A report that is missing, unreadable or without the deck's
rule list fails.
"""
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

LIMIT = 200.0
STANDING = float(os.environ.get("ANTENNA_STANDING", "220"))
# Each metal layer's own ratio, cumulated from Metal1 up as the deck does
METAL_STEPS = [("Metal1", "m1_ratio"), ("Metal2", "m2_ratio"), ("Metal3", "m3_ratio"),
               ("Metal4", "m4_ratio"), ("Metal5", "m5_ratio"), ("TopMetal1", "tm1_ratio"),
               ("TopMetal2", "tm2_ratio")]
LAYER_KEYS = [key for _, key in METAL_STEPS] + ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio",
                                                 "tv1_ratio", "tv2_ratio"]
# Rules that the deck must list, so that a report cut short fails
RULES = ["Ant.b_%s" % name for name, _ in METAL_STEPS] + \
    ["Ant.d_%s" % name for name in ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")] + \
    ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]


def fail(message):
    print("FAIL  %s" % message)
    sys.exit(1)


def centre(polygon):
    points = [tuple(float(v) for v in point.split(",")) for point in polygon.split(";")]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (sum(xs) / len(xs), sum(ys) / len(ys))


def main():
    if len(sys.argv) != 3:
        fail("usage: check_antenna_gds.py LEVEL REPORT")
    level, report = sys.argv[1:]
    if not os.path.exists(report):
        fail("%s: no antenna report %s" % (level, report))
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail("%s: antenna report %s does not parse: %s" % (level, report, error))
    rules = {node.text for node in root.iter("name")}
    missing = [rule for rule in RULES if rule not in rules]
    if missing:
        fail("%s: the report lists no rule %s, so the deck did not run to its end" % (level, ", ".join(missing)))
    items = root.find("items")
    if items is None:
        fail("%s: the report has no item list" % level)

    # Each gate shape with every value that its items give, then gates that
    # share every layer's own ratio as one net
    gates = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"^\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: (") and text.endswith(")"):
                polygon = text[len("polygon: ("):-1]
            else:
                fail("%s: unread value in the report: %s" % (level, text))
        if polygon is None:
            fail("%s: an item of %s without a gate shape" % (level, category))
        gate = gates.setdefault((cell, polygon), {"values": {}, "rules": set()})
        gate["values"].update(values)
        gate["rules"].add(category)
    nets = {}
    for (cell, polygon), gate in gates.items():
        values = gate["values"]
        missing = [key for key in LAYER_KEYS if key not in values]
        if missing:
            fail("%s: a gate in %s lacks the ratio %s" % (level, cell, ", ".join(missing)))
        signature = (cell, tuple(round(values[key], 6) for key in LAYER_KEYS))
        net = nets.setdefault(signature, {"cell": cell, "gates": set(), "rules": set(), "values": values})
        net["gates"].add(polygon)
        net["rules"] |= gate["rules"]

    failing = []
    standing = []
    for net in nets.values():
        values = net["values"]
        ratios = []
        cumulated = 0.0
        for name, key in METAL_STEPS:
            cumulated += values[key]
            ratios.append((name, cumulated))
        first = next(((name, ratio) for name, ratio in ratios if ratio >= LIMIT), None)
        worst = max(ratio for _, ratio in ratios)
        other_rules = sorted(rule for rule in net["rules"] if not rule.startswith("Ant.b_"))
        x, y = centre(sorted(net["gates"])[0])
        line = "%s gate at (%.2f, %.2f), %d gate shapes" % (net["cell"], x, y, len(net["gates"]))
        if first is not None:
            line += ": %.0f on %s against %.0f, %.0f cumulated to TopMetal2" % (first[1], first[0], LIMIT, worst)
        if other_rules:
            line += "; also %s" % ", ".join(other_rules)
        if other_rules or worst > STANDING:
            failing.append((worst, line))
        else:
            standing.append((worst, line))

    for _, line in sorted(standing, reverse=True):
        print("NOTE  %s: stands (at most %.0f): %s" % (level, STANDING, line))
    if failing:
        for _, line in sorted(failing, reverse=True):
            print("FAIL  %s: %s" % (level, line))
        fail("%s: antenna rules broken on %d nets of the GDS (%d more stand up to %.0f)" %
             (level, len(failing), len(standing), STANDING))
    print("PASS  %s: no net over the antenna limit on the GDS beyond %.0f (%d stand between %.0f and %.0f)" %
          (level, STANDING, len(standing), LIMIT, STANDING))


if __name__ == "__main__":
    main()
