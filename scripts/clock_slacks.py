#!/usr/bin/env python3
"""Worst setup, recovery and hold slack of each clock in a sign-off run.

Reads the timing tables of sign-off's run folder (timing/MODE/CORNER/sta.tsv)
and gives, for each mode and corner, the worst slack of each check by the
clock of its endpoint register. Endpoints on other pins (ports, memory and
clock gate inputs, and the pins of a hardened block) count together as
"other". Fails on a missing table or one without slack rows.

Usage: clock_slacks.py RUN_FOLDER [--modes func] [--corners slow_1p08V_125C fast_1p32V_m40C]
"""

import argparse
import collections
import os
import sys


def worst_by_clock(table):
    if not os.path.isfile(table):
        raise SystemExit(f"clock_slacks: FAIL missing {table}")
    clock_of = {}
    slacks = []
    with open(table) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink" and len(fields) >= 4:
                clock_of[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif fields[0] == "slack" and len(fields) >= 6:
                slacks.append((fields[1], fields[2], float(fields[4]), fields[5]))
    if not slacks:
        raise SystemExit(f"clock_slacks: FAIL no slack rows in {table}")
    worst = {}
    for kind, check, slack, endpoint in slacks:
        instance = endpoint.rsplit("/", 1)[0] if "/" in endpoint else endpoint
        clock = clock_of.get(instance, "other")
        key = (check, clock)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, endpoint)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("folder")
    parser.add_argument("--modes", nargs="+", default=["func"])
    parser.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "fast_1p32V_m40C"])
    args = parser.parse_args()
    print(f"Worst slack by check and clock, written by scripts/clock_slacks.py from {args.folder}")
    for mode in args.modes:
        for corner in args.corners:
            worst = worst_by_clock(os.path.join(args.folder, "timing", mode, corner, "sta.tsv"))
            print(f"\n{mode} {corner}")
            for (check, clock), (slack, endpoint) in sorted(worst.items()):
                print(f"  {check:<14}{clock:<10}{slack:+10.4f} ns  {endpoint}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
