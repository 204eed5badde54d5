#!/usr/bin/env python3
"""Worst setup and hold slack of each path group in a sign-off run.

Reads sign-off's path reports (timing/MODE/CORNER/setup.rpt and hold.rpt) of
a run folder and gives, for each mode and corner, the worst slack of each
path group (each capture clock, and the asynchronous and path delay groups)
with its endpoint. With --flat the folder is one of make flat-timing's
(MODE/CORNER/paths.rpt, whose full paths are each group's worst, setup as
"Path Type: max" and hold as "min"). Fails on a missing report, a path it
cannot read, or a check without paths.

Usage: clock_slacks.py FOLDER [--flat] [--modes func] [--corners slow_1p08V_125C fast_1p32V_m40C]
"""

import argparse
import os
import re
import sys


def worst_by_group(report, path_type=None):
    if not os.path.isfile(report):
        raise SystemExit(f"clock_slacks: FAIL missing {report}")
    worst = {}
    with open(report) as handle:
        text = handle.read()
    for path in text.split("Startpoint:")[1:]:
        group = re.search(r"Path Group: (.+)", path)
        slack = re.search(r"(-?[\d.]+)\s+slack", path)
        endpoint = re.search(r"Endpoint: (\S+)", path)
        if not (group and slack and endpoint):
            raise SystemExit(f"clock_slacks: FAIL unread path in {report}")
        if path_type is not None:
            kind = re.search(r"Path Type: (\w+)", path)
            if not kind:
                raise SystemExit(f"clock_slacks: FAIL path without a type in {report}")
            if kind.group(1) != path_type:
                continue
        name = group.group(1).strip()
        value = float(slack.group(1))
        if name not in worst or value < worst[name][0]:
            worst[name] = (value, endpoint.group(1))
    if not worst:
        raise SystemExit(f"clock_slacks: FAIL no {path_type or ''} paths in {report}".replace("  ", " "))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("folder")
    parser.add_argument("--flat", action="store_true", help="the folder is one of make flat-timing's")
    parser.add_argument("--modes", nargs="+", default=["func"])
    parser.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "fast_1p32V_m40C"])
    args = parser.parse_args()
    print(f"Worst slack by path group, written by scripts/clock_slacks.py from {args.folder}")
    for mode in args.modes:
        for corner in args.corners:
            for check in ("setup", "hold"):
                if args.flat:
                    worst = worst_by_group(os.path.join(args.folder, mode, corner, "paths.rpt"),
                                           "max" if check == "setup" else "min")
                else:
                    worst = worst_by_group(os.path.join(args.folder, "timing", mode, corner, f"{check}.rpt"))
                print(f"\n{mode} {corner} {check}")
                for group, (slack, endpoint) in sorted(worst.items()):
                    print(f"  {group:<14}{slack:+10.4f} ns  {endpoint}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
