#!/usr/bin/env python3
"""Finds the ECO point of the span limit in release 1.1's final partition netlist.

The span limit changes one term of the partition's window test (Shilka-EVB
specification, "Window base"): the window test of the header being judged,

    in_window = !base_valid || check_ahead <= WINDOW || check_behind <= WINDOW

also fails for a header beyond the span. The change therefore goes between the
net that computes this test and that net's loads. This script finds that net
in a flat gate netlist: among the nets in the combinational fan-in of the
register verdict_window, it takes those whose fan-in ends on exactly the
registers of the test, and proves each one equal to the test with a SAT proof
in Yosys, over the registers' outputs (a register that resets to 1 holds its
value inverted). Exactly one net must be proved; it is written to the output
file with its loads. Any other outcome (no net, several nets, a proof that
cannot run) is a failure.

    find_point.py NETLIST LIBERTY OUT
"""

import os
import re
import subprocess
import sys
import tempfile

FLOP = re.compile(r"sg13g2_sdfrbp|sg13g2_dfrbp|sg13g2_dllrq|^RM_")
OUTPUTS = {"Q", "Q_N", "Y", "X", "GCLK", "L_HI", "L_LO"}

# Register outputs, by bus of the expressions below
BUSES = {
    "ahead": ("u_alloc.check_ahead", 16),
    "behind": ("u_alloc.check_behind", 16),
    "window": ("u_alloc.window", 14),
    "event": ("u_alloc.check_event", 16),
    "compared": ("compared_event", 16),
}
SCALARS = {
    "base_valid": "walk_last_valid",
    "compared_valid": "compared_valid",
    "check_valid": "u_alloc.check_valid",
}
WINDOW_TEST = "(!base_valid || (ahead <= {2'b00, window}) || (behind <= {2'b00, window}))"
AHEAD_UP = "((ahead != 16'd0) && !ahead[15])"

# The ECO points: the net, in the fan-in of a register's data input, that
# computes each expression of the release's page allocator (evb_page_alloc)
POINTS = [
    ("window_hit", "u_alloc.verdict_window", ["ahead", "behind", "window", "base_valid"], WINDOW_TEST),
    ("ahead_up", "walk_last_event[0]", ["ahead"], AHEAD_UP),
    ("late_n", "u_alloc.verdict_stale", ["event", "compared", "compared_valid"],
     "!(compared_valid && (((event - compared) == 16'd0) || past15))"),
    ("move_old_n", "walk_last_event[0]", ["check_valid", "ahead", "behind", "window", "base_valid"],
     "!(check_valid && (!base_valid || %s) && %s)" % (AHEAD_UP, WINDOW_TEST)),
    ("valid_old_d", "walk_last_valid", ["check_valid", "ahead", "behind", "window", "base_valid"],
     "base_valid || (check_valid && %s)" % WINDOW_TEST),
]


def registers_of(names):
    registers = []
    for name in names:
        if name in BUSES:
            base, width = BUSES[name]
            registers += [("%s[%d]" % (base, bit), name, bit) for bit in range(width)]
        else:
            registers.append((SCALARS[name], name, None))
    return registers


def fail(message):
    print("find_point: FAIL " + message)
    sys.exit(1)


def parse(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"module\s+evb_group\b(.*?)endmodule", text, re.S)
    if not match:
        fail("no module evb_group in %s" % path)
    cells = {}
    for cell in re.finditer(r"\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", match.group(1), re.S):
        master, name, pins = cell.groups()
        connections = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
            connections[pin.group(1)] = pin.group(2).strip()
        cells[name.strip()] = (master, connections)
    if not cells:
        fail("no cell read from %s" % path)
    return cells


def main():
    if len(sys.argv) != 4:
        fail("usage: find_point.py NETLIST LIBERTY OUT")
    netlist, liberty, out = sys.argv[1:]
    cells = parse(netlist)
    driver = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def register_q(register):
        found = [name for name in cells if name.startswith("\\" + register + "$_DFF")]
        if len(found) != 1:
            fail("register %s: %d instances" % (register, len(found)))
        name = found[0]
        return cells[name][1]["Q"], "_PN1" in name, name

    lines = ["# ECO points of the span limit, found and proved by eco/span/find_point.py in %s" % netlist]
    for point, search, names, expression in POINTS:
        leaf_of = {}
        for register, bus, bit in registers_of(names):
            net, inverted, _ = register_q(register)
            leaf_of[net] = (bus, bit, inverted)
        search_d = cells[register_q(search)[2]][1]["D"]
        leaves = {}

        def cone(net):
            if net in leaves:
                return leaves[net]
            leaves[net] = frozenset()
            if net in leaf_of:
                found = frozenset([net])
            elif net not in driver:
                found = frozenset(["<port %s>" % net])
            else:
                name, pin = driver[net]
                master, pins = cells[name]
                if FLOP.search(master):
                    found = frozenset(["<register %s>" % name])
                else:
                    found = frozenset()
                    for other, value in pins.items():
                        if other != pin:
                            found |= cone(value)
            leaves[net] = found
            return found

        cone(search_d)
        wanted = frozenset(leaf_of)
        candidates = sorted(net for net, found in leaves.items() if found == wanted)
        proved = [net for net in candidates if prove(net, cells, driver, leaf_of, liberty, expression)]
        # A buffer's output computes what its input does: keep the root of each chain
        roots = [net for net in proved
                 if not (cells[driver[net][0]][0].startswith("sg13g2_buf_")
                         and cells[driver[net][0]][1].get("A") in proved)]
        print("find_point: %s: %d candidate nets, proved %s, root %s"
              % (point, len(candidates), " ".join(proved) or "none", " ".join(roots) or "none"))
        if len(roots) != 1:
            fail("%s must be exactly one net" % point)
        net = roots[0]
        lines.append("point %s %s" % (point, net))
        lines.append("  driver %s %s" % driver[net])
        for name, pin in sorted(loads.get(net, [])):
            lines.append("  load %s %s" % (name, pin))
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("find_point: PASS %d points" % len(POINTS))


def verilog_name(net):
    return net + " " if net.startswith("\\") else net


def prove(net, cells, driver, leaf_of, liberty, expression):
    """SAT proof that NET computes EXPRESSION over the registers' outputs."""
    body = []
    seen = set()

    def collect(value):
        if value in seen or value in leaf_of:
            return
        seen.add(value)
        name, pin = driver[value]
        master, pins = cells[name]
        body.append("  %s %s (%s);" % (master, verilog_name(name),
                                       ", ".join(".%s(%s)" % (p, verilog_name(v)) for p, v in pins.items())))
        for other, v in pins.items():
            if other != pin:
                collect(v)

    collect(net)
    wires = set()
    for line in body:
        wires.update(re.findall(r"\((\\\S+ |[^()\s,]+)\)", line))
    inputs = sorted(leaf_of)
    lines = ["module point(%s, y);" % ", ".join("i%d" % k for k in range(len(inputs)))]
    lines += ["  input i%d;" % k for k in range(len(inputs))]
    lines.append("  output y;")
    for wire in sorted(wires):
        if wire.strip() not in leaf_of:
            lines.append("  wire %s;" % verilog_name(wire.strip()))
    for k, leaf in enumerate(inputs):
        lines.append("  wire %s;" % verilog_name(leaf))
        lines.append("  assign %s = i%d;" % (verilog_name(leaf), k))
    lines.append("  assign y = %s;" % verilog_name(net))
    lines += body
    lines.append("endmodule")

    bits = {}
    for k, leaf in enumerate(inputs):
        bus, bit, inverted = leaf_of[leaf]
        bits[(bus, bit)] = ("~i%d" if inverted else "i%d") % k
    ports = ", ".join("i%d" % k for k in range(len(inputs)))
    lines += ["module test(%s, same);" % ports, "  input %s;" % ports, "  output same;"]
    for bus, (base, width) in BUSES.items():
        if (bus, 0) in bits:
            lines.append("  wire [%d:0] %s = {%s};" % (width - 1, bus,
                         ", ".join(bits[(bus, b)] for b in reversed(range(width)))))
    for scalar in SCALARS:
        if (scalar, None) in bits:
            lines.append("  wire %s = %s;" % (scalar, bits[(scalar, None)]))
    if "past15" in expression:
        lines.append("  wire [15:0] past = event - compared;")
        lines.append("  wire past15 = past[15];")
    lines += [
        "  wire expected = %s;" % expression,
        "  wire y;",
        "  point u_point (%s, .y(y));" % ", ".join(".i%d(i%d)" % (k, k) for k in range(len(inputs))),
        "  assign same = (y == expected);",
        "endmodule",
    ]
    with tempfile.TemporaryDirectory() as folder:
        source = os.path.join(folder, "point.v")
        with open(source, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        script = ("read_liberty -ignore_miss_func %s; read_verilog %s; hierarchy -top test; flatten; opt; "
                  "sat -prove same 1 -verify test" % (liberty, source))
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        log = result.stdout + result.stderr
    if result.returncode == 0:
        return True
    if "proof did fail" in log:
        return False
    fail("the proof for net %s did not run: %s" % (net, log.strip()[-400:]))


if __name__ == "__main__":
    main()
