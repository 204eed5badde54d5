#!/usr/bin/env python3
"""Clock-network power of one level, from a power run's tables.

Reads the folder of a sign-off run (build/signoff/NAME), or one that
scripts/clock_power_estimate.tcl wrote in the same form, and splits the
clock network's power into:

- the tree's cells by role: root and trunk buffers, leaf buffers (those that
  drive sinks), skew-repair delay cells, dummy loads and clock gates. A cell's
  share is its internal and leakage power and the switching power of its
  input pins, which its driver charges;
- the clock wires: the switching power of each clock net's wire capacitance;
- the sink pins: the switching power of the registers', memories' and
  partitions' clock pins;

and it counts the sinks behind clock gates and the free-running ones, with
each gate's enable activity in the workload (its GCLK toggle rate against its
CLK rate, from the run's activity annotation).

The parts add up to the power of the cells that the run groups as clock
cells, which is sign-off's clock_power_mw. The script fails on a missing file,
an unread line, a clock cell without a power row, a clock cell that no clock
root reaches, a load without a pin capacitance, a clock net without a wire
capacitance, or parts that do not add up to that figure within 0.1%.

Usage: clock_power.py RUN_FOLDER [--json FILE] [--label TEXT]
"""

import argparse
import collections
import json
import os
import re
import sys


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


def plain(name):
    """A name without Verilog or SPEF escapes."""
    return name.replace("\\", "").strip()


# Liberty: pin capacitance in pF and direction, and the clock gate cells
def read_liberty(path, cells):
    text = read(path)
    unit = 1.0
    match = re.search(r"capacitive_load_unit\s*\(\s*([0-9.eE+-]+)\s*,\s*(\w+)\s*\)", text)
    if match:
        scale = {"pf": 1.0, "ff": 1e-3, "nf": 1e3}.get(match.group(2).lower())
        if scale is None:
            fail(f"{path}: unknown capacitance unit {match.group(2)}")
        unit = float(match.group(1)) * scale
    depth = 0
    cell = pin = None
    cell_depth = pin_depth = -1
    token = re.compile(r"(\{)|(\})|\b(cell|pin)\s*\(\s*\"?([^\s\")]+)\"?\s*\)|"
                       r"\b(capacitance|direction|clock_gating_integrated_cell)\s*:\s*\"?([^;\"]+)\"?\s*;")
    for found in token.finditer(text):
        if found.group(1):
            depth += 1
        elif found.group(2):
            depth -= 1
            if pin is not None and depth < pin_depth:
                pin = None
            if cell is not None and depth < cell_depth:
                cell = None
        elif found.group(3) == "cell":
            cell = found.group(4)
            cell_depth = depth + 1
            cells.setdefault(cell, {"pins": {}, "gate": False})
        elif found.group(3) == "pin" and cell is not None:
            pin = found.group(4)
            pin_depth = depth + 1
            cells[cell]["pins"].setdefault(pin, {"cap": None, "dir": None})
        elif found.group(5) and cell is not None:
            key, value = found.group(5), found.group(6).strip()
            if key == "clock_gating_integrated_cell" and pin is None:
                cells[cell]["gate"] = True
            elif pin is not None and depth == pin_depth:
                entry = cells[cell]["pins"][pin]
                if key == "capacitance":
                    entry["cap"] = float(value) * unit
                elif key == "direction":
                    entry["dir"] = value


# Structural Verilog as written by the flow: instances, pins and nets
def read_netlist(path):
    text = read(path)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    body = text.split(");", 1)[1] if ");" in text else fail(f"{path}: no module header")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "inout", "wire", "endmodule", "tri")):
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)$", statement.replace("\n", " "))
            if not match:
                fail(f"{path}: unread statement: {statement[:80]}")
            a, b = (plain(x).replace(" ", "") for x in match.groups())
            if not b.startswith(("1'b", "1'h")):
                parent[find(a)] = find(b)
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: unread statement: {statement[:80]}")
        cell, name, ports = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        for port in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", ports):
            if port.group(2):
                pins[port.group(1)] = plain(port.group(2))
        instances[name] = (cell, pins)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            pins[pin] = find(net)
    return instances, find


# SPEF: wire capacitance of each net in pF
def read_spef(path):
    text = read(path)
    unit = re.search(r"\*C_UNIT\s+([0-9.eE+-]+)\s+(\w+)", text)
    if not unit:
        fail(f"{path}: no C_UNIT")
    scale = float(unit.group(1)) * {"PF": 1.0, "FF": 1e-3, "NF": 1e3}[unit.group(2).upper()]
    names = {}
    in_map = False
    caps = {}
    for line in text.splitlines():
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if line.startswith("*") and " " in line and not line.startswith("*D_NET") and line[1].isdigit():
                key, value = line.split(None, 1)
                names[key] = plain(value)
                continue
            if line.strip() == "":
                continue
            in_map = False
        if line.startswith("*D_NET"):
            fields = line.split()
            if len(fields) < 3:
                fail(f"{path}: unread line: {line}")
            net = names.get(fields[1], plain(fields[1]))
            caps[net] = float(fields[2]) * scale
    if not caps:
        fail(f"{path}: no nets")
    return caps


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in read(path).splitlines():
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def analyse(folder):
    power_dir = os.path.join(folder, "power")
    script = read(os.path.join(power_dir, "power.tcl"))
    match = re.search(r"set ::so::libs \[list (.*)\]", script)
    if not match:
        fail("power.tcl names no Liberty files")
    libs = [os.path.expandvars(x) for x in re.findall(r'"([^"]+)"', match.group(1))]
    match = re.search(r'set ::so::spef "([^"]*)"', script)
    if not match or not match.group(1):
        fail("power.tcl names no parasitics")
    spef = os.path.join(folder, "parasitics", os.path.basename(match.group(1)))
    cells = {}
    for lib in libs:
        local = os.path.join(power_dir, os.path.basename(lib))
        read_liberty(lib if os.path.isfile(lib) or not os.path.isfile(local) else local, cells)

    groups = {"clock": set(), "sequential": set()}
    clocks = []
    for line in read(os.path.join(power_dir, "clocks.log")).splitlines():
        if line.startswith("GROUP "):
            parts = line.split(" ", 2)
            if len(parts) != 3 or parts[1] not in groups:
                fail(f"clocks.log: unread line: {line}")
            groups[parts[1]].add(parts[2].strip())
        elif line.startswith("CLOCK "):
            parts = line.split()
            if len(parts) != 4:
                fail(f"clocks.log: unread line: {line}")
            clocks.append((parts[1], float(parts[2]), int(parts[3])))
        elif line.strip() and not line.startswith(("SCRIPT FINISHED", "[INFO", "[WARNING", "OpenROAD", "Features", "This program", "Components")):
            fail(f"clocks.log: unread line: {line}")
    if not clocks:
        fail("clocks.log names no clock")
    if not groups["clock"]:
        fail("clocks.log names no clock cell")

    rows = {}
    lines = read(os.path.join(power_dir, "instances.tsv")).splitlines()
    if not lines or lines[0].split("\t")[:3] != ["instance", "cell", "internal_w"]:
        fail("instances.tsv has no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"instances.tsv: unread line: {line[:80]}")
        try:
            rows[fields[0]] = (fields[1], *(float(x) for x in fields[2:]))
        except ValueError:
            fail(f"instances.tsv: unread line: {line[:80]}")

    instances, find = read_netlist(os.path.join(folder, "layout", "final.v"))
    wire_caps = read_spef(spef)
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))

    # Loads and driver of each net
    loads = collections.defaultdict(list)
    outputs = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            entry = cells.get(cell, {"pins": {}})["pins"].get(pin)
            if entry is None or entry["dir"] is None:
                continue
            if entry["dir"] == "input":
                loads[net].append((name, pin))
            elif entry["dir"] == "output":
                outputs.setdefault(name, []).append(net)

    def pin_cap(name, pin):
        cell = instances[name][0]
        cap = cells.get(cell, {"pins": {}})["pins"].get(pin, {}).get("cap")
        if cap is None:
            fail(f"no pin capacitance for {name}/{pin} ({cell})")
        return cap

    # Walk each clock from its source, through the clock cells to the sinks
    for name in groups["clock"]:
        if name not in rows:
            fail(f"clock cell {name} has no power row")
        if name not in instances:
            fail(f"clock cell {name} is not in the netlist")
    parent_of = {}
    depth_of = {}
    clock_of = {}
    gate_above = {}
    sinks = []
    nets = []
    for source, period, registers in clocks:
        start = find(source)
        queue = collections.deque([(start, None, 0, source, None)])
        while queue:
            net, driver, depth, clock, gate = queue.popleft()
            nets.append((net, driver, clock))
            for name, pin in loads.get(net, []):
                if name in groups["clock"]:
                    if name in depth_of:
                        continue
                    depth_of[name] = depth + 1
                    parent_of[name] = driver
                    clock_of[name] = clock
                    is_gate = cells[instances[name][0]]["gate"]
                    gate_above[name] = gate
                    below = name if is_gate else gate
                    for out in outputs.get(name, []):
                        queue.append((out, name, depth + 1, clock, below))
                else:
                    sinks.append((name, pin, net, driver, clock, gate, depth))
    unreached = sorted(groups["clock"] - set(depth_of))
    if unreached:
        fail(f"{len(unreached)} clock cells that no clock source reaches, such as {unreached[0]}")

    # Roles
    sink_nets = {net for _, _, net, _, _, _, _ in sinks}
    role = {}
    for name in depth_of:
        cell = instances[name][0]
        outs = outputs.get(name, [])
        if cells[cell]["gate"]:
            role[name] = "clock gates"
        elif not outs or not any(loads.get(net) for net in outs):
            role[name] = "dummy loads"
        elif name.startswith(("clock_delay", "delaybuf_")):
            role[name] = "skew-repair delay cells"
        elif any(net in sink_nets for net in outs):
            role[name] = "leaf buffers"
        else:
            role[name] = "root and trunk buffers"

    # Power: each cell's internal and leakage power goes to its role, and the
    # switching power that it spends on its output net is shared by
    # capacitance between the wire, the sink pins and the clock cells' pins.
    parts = collections.defaultdict(float)
    counts = collections.Counter(role.values())
    sizes = collections.defaultdict(collections.Counter)
    gated_power = 0.0
    for name in depth_of:
        cell, internal, switching, leakage, total = rows[name]
        parts[role[name]] += internal + leakage
        sizes[role[name]][cell] += 1
        if gate_above[name] or role[name] == "clock gates":
            gated_power += total
        if switching == 0.0:
            continue
        pieces = []
        for net in outputs.get(name, []):
            if net not in wire_caps:
                if loads.get(net):
                    fail(f"clock net {net} has no wire capacitance in the parasitics")
                continue
            pieces.append(("clock wires", wire_caps[net]))
            for load, pin in loads.get(net, []):
                kind = role.get(load, "sink pins") if load in groups["clock"] else "sink pins"
                pieces.append((kind, pin_cap(load, pin)))
        total_cap = sum(cap for _, cap in pieces)
        if total_cap <= 0.0:
            fail(f"clock cell {name} switches {switching:.3g} W into no capacitance")
        for kind, cap in pieces:
            parts[kind] += switching * cap / total_cap
    clock_total = sum(rows[name][4] for name in groups["clock"])
    summed = sum(parts.values())
    if abs(summed - clock_total) > 1e-3 * clock_total:
        fail(f"the parts add up to {summed * 1e3:.4f} mW, the clock cells to {clock_total * 1e3:.4f} mW")
    report = os.path.join(folder, "report.json")
    signed = json.loads(read(report)).get("figures", {}).get("clock_power_mw")
    if signed is None:
        fail(f"{report} has no clock_power_mw")
    if abs(signed - clock_total * 1e3) > 1e-3 * signed:
        fail(f"clock cells add up to {clock_total * 1e3:.4f} mW, the run reports {signed:.4f} mW")

    # Sinks behind gates, and each gate's enable activity
    gates = {}
    for name in depth_of:
        if role[name] != "clock gates":
            continue
        rate_in = activity.get(f"{name}.CLK")
        rate_out = activity.get(f"{name}.GCLK")
        if rate_in is None or rate_out is None or rate_in[0] <= 0:
            fail(f"clock gate {name} has no activity on CLK and GCLK")
        gates[name] = {"enabled": rate_out[0] / rate_in[0], "sinks": 0}
    free = gated = 0
    for name, pin, net, driver, clock, gate, depth in sinks:
        if gate is None:
            free += 1
        else:
            gated += 1
            gates[gate]["sinks"] += 1
    weighted = sum(g["enabled"] * g["sinks"] for g in gates.values())
    levels = collections.Counter()
    for name, pin, net, driver, clock, gate, depth in sinks:
        levels[clock] = max(levels[clock], depth)

    per_clock = collections.defaultdict(float)
    for name in depth_of:
        per_clock[clock_of[name]] += rows[name][4]
    return {
        "folder": folder,
        "clock_network_mw": clock_total * 1e3,
        "signoff_clock_power_mw": signed,
        "parts_mw": {k: v * 1e3 for k, v in parts.items()},
        "cells": dict(counts),
        "cell_sizes": {k: dict(v) for k, v in sizes.items()},
        "clocks": {c: {"period_ns": p * 1e9, "power_mw": per_clock[c] * 1e3, "levels": levels[c]}
                   for c, p, _ in clocks},
        "sinks_free": free,
        "sinks_gated": gated,
        "gated_subtree_mw": gated_power * 1e3,
        "gates": len(gates),
        "gated_sinks_mean_enable": weighted / gated if gated else 0.0,
        "gates_by_sinks": sorted(((g["sinks"], g["enabled"], n) for n, g in gates.items()), reverse=True),
    }


ORDER = ["root and trunk buffers", "leaf buffers", "skew-repair delay cells", "dummy loads",
         "clock gates", "clock wires", "sink pins"]


def text_report(result, label):
    lines = [f"Clock-network power of {label}, typical corner, the run's workload activity",
             f"(written by scripts/clock_power.py from {result['folder']})", ""]
    total = result["clock_network_mw"]
    lines.append(f"{'part':<28}{'cells':>7}{'mW':>10}{'share':>8}")
    for part in ORDER:
        value = result["parts_mw"].get(part, 0.0)
        cells = result["cells"].get(part, "")
        lines.append(f"{part:<28}{cells!s:>7}{value:>10.3f}{100 * value / total:>7.1f}%")
    lines.append(f"{'clock network':<28}{sum(result['cells'].values()):>7}{total:>10.3f}  (sign-off's clock_power_mw {result['signoff_clock_power_mw']:.3f})")
    lines.append("")
    for part in ORDER[:5]:
        sizes = result["cell_sizes"].get(part)
        if sizes:
            lines.append(f"{part}: " + ", ".join(f"{n} {c}" for c, n in sorted(sizes.items(), key=lambda x: -x[1])))
    lines.append("")
    for clock, figures in result["clocks"].items():
        lines.append(f"clock {clock}: period {figures['period_ns']:.3f} ns, {figures['power_mw']:.3f} mW, "
                     f"up to {figures['levels']} clock cells from the source to a sink")
    lines.append(f"sinks: {result['sinks_free']} free-running, {result['sinks_gated']} behind "
                 f"{result['gates']} clock gates (their subtrees and the gates {result['gated_subtree_mw']:.3f} mW)")
    lines.append(f"gated sinks' mean enable (GCLK edges per CLK edge, weighted by sinks): {result['gated_sinks_mean_enable']:.4f}")
    for sinks, enabled, name in result["gates_by_sinks"][:8]:
        lines.append(f"  {name}: {sinks} sinks, enabled {enabled:.4f}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("folder")
    parser.add_argument("--json")
    parser.add_argument("--label")
    args = parser.parse_args()
    try:
        result = analyse(args.folder)
    except Failure as error:
        print(f"clock_power: FAIL {error}")
        return 1
    print(text_report(result, args.label or args.folder))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1)
    print("clock_power: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
