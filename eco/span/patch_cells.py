#!/usr/bin/env python3
"""Writes the span limit's added cells as a Tcl list for the ECO stage.

Reads the synthesized module span_logic (eco/span/synth_logic.tcl) and the ECO
points (eco/span/find_point.py), and writes for each cell its master, its name
in the partition (prefix span_cell, or the page allocator's u_alloc. for the
register) and its pins' nets: a port of span_logic becomes the register output
or ECO point net that it stands for, an output the new net that takes over an
ECO point's loads, the clock and reset ports the partition's clock and reset,
and an inner net a new net with the prefix span_net.

    patch_cells.py SPAN_LOGIC_V POINT_TXT OUT_TCL
"""

import re
import sys


def fail(message):
    print("patch_cells: FAIL " + message)
    sys.exit(1)


def tcl_word(text):
    return "{%s}" % text


def main():
    if len(sys.argv) != 4:
        fail("usage: patch_cells.py SPAN_LOGIC_V POINT_TXT OUT_TCL")
    logic, point, out = sys.argv[1:]
    with open(logic) as handle:
        text = handle.read()
    module = re.search(r"module\s+span_logic\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not module:
        fail("no module span_logic in %s" % logic)
    ports = [name.strip().lstrip("\\").strip() for name in module.group(1).split(",")]
    points = {}
    with open(point) as handle:
        for line in handle:
            if line.startswith("point "):
                _, name, net = line.split()
                points[name] = net
    for name in ("window_hit", "ahead_up", "late_n", "move_old_n", "valid_old_d"):
        if name not in points:
            fail("no ECO point %s in %s" % (name, point))

    # Register output, ECO point or new net that each port stands for
    registers = {"compared_valid": "compared_valid", "check_valid": "u_alloc.check_valid",
                 "base_valid": "walk_last_valid"}
    takes_over = {"in_window": "window_hit", "move_base_n": "move_old_n", "valid_d": "valid_old_d"}

    def port_net(port):
        bus = re.match(r"(check_event|compared_event)\[(\d+)\]$", port)
        if bus:
            prefix = "u_alloc." if bus.group(1) == "check_event" else ""
            return ["register", "%s%s[%s]" % (prefix, bus.group(1), bus.group(2))]
        if port in registers:
            return ["register", registers[port]]
        if port in points:
            return ["point", points[port]]
        if port in takes_over:
            return ["output", "%s %s" % (points[takes_over[port]], "span_" + port)]
        if port == "clk":
            return ["clock", "core_clk"]
        if port == "rst_n":
            return ["reset", "core_rst_n"]
        fail("unknown port %s" % port)

    port_map = {port: port_net(port) for port in ports}
    # Nets tied to a port by an assign stand for that port
    alias = {}
    for left, right in re.findall(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", module.group(2)):
        alias[left.strip().lstrip("\\").strip()] = right.strip().lstrip("\\").strip()

    cells = []
    for cell in re.finditer(r"\n\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", module.group(2), re.S):
        master, name, pins = cell.groups()
        name = name.lstrip("\\").strip()
        connections = []
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
            net = net.strip().lstrip("\\").strip()
            net = alias.get(net, net)
            if net in port_map:
                kind, target = port_map[net]
            elif re.match(r"_\d+_$", net):
                kind, target = "new", "span_net" + net.strip("_")
            else:
                # A named net of span_logic (the register's output) keeps its
                # name in the page allocator
                kind, target = "new", "u_alloc." + net
            connections.append("%s %s %s" % (pin, kind, tcl_word(target)))
        if "$_DFF" in name:
            # A register keeps its RTL name in the page allocator
            cell_name = "u_alloc." + name
        else:
            cell_name = "span_cell" + name.strip("_")
        cells.append("  {%s {%s} {%s}}" % (master, cell_name, " ".join(connections)))
    if not cells:
        fail("no cell in span_logic")
    for port, (kind, target) in port_map.items():
        if kind == "output" and not any("output {%s}" % target in cell for cell in cells):
            fail("the output %s is driven by no cell" % port)
    with open(out, "w") as handle:
        handle.write("# Cells of the span limit, written by eco/span/patch_cells.py from %s\n" % logic)
        handle.write("set span_points {%s}\n" % " ".join("%s %s" % (k, tcl_word(v)) for k, v in sorted(points.items())))
        handle.write("set span_cells {\n%s\n}\n" % "\n".join(cells))
    print("patch_cells: %d cells" % len(cells))


if __name__ == "__main__":
    main()
