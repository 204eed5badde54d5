#!/usr/bin/env python3
"""Excerpt of a sign-off run's timing reports: the worst slack of each path
group, and the worst setup path at the slow corner and the worst hold path at
the fast corner, in mode func.

  timing_excerpt.py SIGNOFF_FOLDER OUT
"""

import re
import sys


def paths(report):
    with open(report) as handle:
        text = handle.read()
    found = 0
    for path in re.split(r"\n(?=Startpoint:)", text):
        match = re.search(r"(-?[0-9.]+)\s+slack \(", path)
        if match and path.startswith("Startpoint"):
            found += 1
            yield float(match.group(1)), path
    if not found:
        sys.exit("timing_excerpt: no path with a slack in %s" % report)


def by_group(report):
    groups = {}
    for slack, path in paths(report):
        match = re.search(r"Path Group: (\S+)", path)
        group = match.group(1) if match else "none"
        groups[group] = min(groups.get(group, slack), slack)
    return groups


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    folder, out = sys.argv[1], sys.argv[2]
    setup = folder + "/timing/func/slow_1p08V_125C/setup.rpt"
    hold = folder + "/timing/func/fast_1p32V_m40C/hold.rpt"
    with open(out, "w") as handle:
        handle.write("# Written by scripts/timing_excerpt.py from sign-off's timing/func/*/setup.rpt and hold.rpt\n")
        for title, report in (("setup, slow_1p08V_125C", setup), ("hold, fast_1p32V_m40C", hold)):
            handle.write("# Worst %s slack by path group, func (ns):\n" % title)
            for group, slack in sorted(by_group(report).items()):
                handle.write("#   %-14s %+.4f\n" % (group, slack))
        for title, report in (("setup path, slow_1p08V_125C", setup), ("hold path, fast_1p32V_m40C", hold)):
            slack, path = min(paths(report), key=lambda entry: entry[0])
            handle.write("\n# Worst %s, func\n" % title)
            handle.write("\n".join(line[:112] for line in path.rstrip().splitlines()) + "\n")


if __name__ == "__main__":
    main()
