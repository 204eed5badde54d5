#!/usr/bin/env python3
"""The five worst setup and hold paths through the span limit's logic, stage by stage.

Reads the reports that the ECO's final stage writes (eco/span/eco_final.tcl:
reports/6_final_span_paths_max.rpt at the slow corner and _min.rpt at the
fast one, with the extracted wires) and writes each path's start, end, slack
and every driver on it with its cell, fanout, load and output slew. Cells of
the ECO (instances that release 1.1's final netlist does not have) are
marked with *.

    span_paths.py REPORTS_FOLDER RELEASE_NETLIST OUT RUN
"""

import re
import sys


def fail(message):
    print("span_paths: FAIL " + message)
    sys.exit(1)


def paths(path):
    with open(path) as handle:
        text = handle.read()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and slack):
            continue
        stages = []
        for line in block.splitlines():
            # fanout, cap, slew, delay, time, edge, pin (cell)
            match = re.match(r"^\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)", line)
            if match:
                fanout, cap, slew, delay, _, pin, cell = match.groups()
                stages.append((pin, cell, int(fanout), float(cap) * 1000, float(slew), float(delay)))
        found.append((start.group(1), end.group(1), float(slack.group(1)), stages))
    if not found:
        fail("no path read from %s" % path)
    return found


def main():
    if len(sys.argv) != 5:
        fail("usage: span_paths.py REPORTS_FOLDER RELEASE_NETLIST OUT RUN")
    folder, release, out, run = sys.argv[1:]
    with open(release) as handle:
        released = set(name.lstrip("\\") for name in
                       re.findall(r"^\s*sg13g2_\w+\s+(\S+)\s*\(", handle.read(), re.M))
    if not released:
        fail("no instance read from %s" % release)
    lines = ["# Written by eco/span/span_paths.py from the ECO's reports/6_final_span_paths_{max,min}.rpt of %s" % run,
             "# The 5 worst paths through the span limit's logic: setup at slow, hold at fast, extracted wires;",
             "# each driver's cell, fanout, load (fF), output slew and delay (ns); * marks a cell of the ECO", ""]
    for kind, title in (("max", "setup, slow corner"), ("min", "hold, fast corner")):
        found = paths("%s/6_final_span_paths_%s.rpt" % (folder, kind))
        lines.append("## %s" % title)
        for start, end, slack, stages in found[:5]:
            lines.append("%s -> %s, slack %+.3f ns" % (start, end, slack))
            lines.append("  %-44s %-20s %6s %8s %7s %7s" % ("driver", "cell", "fanout", "load", "slew", "delay"))
            for pin, cell, fanout, cap, slew, delay in stages:
                mark = " " if pin.rsplit("/", 1)[0] in released else "*"
                lines.append(" %s%-44s %-20s %6d %8.1f %7.3f %7.3f" % (mark, pin, cell, fanout, cap, slew, delay))
            lines.append("")
    with open(out, "w") as handle:
        handle.write("\n".join(lines))
    print("span_paths: %d lines written to %s" % (len(lines), out))


if __name__ == "__main__":
    main()
