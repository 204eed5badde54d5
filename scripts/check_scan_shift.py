#!/usr/bin/env python3
# Scan shift simulation of every chain of one level, on a netlist with stitched chains
import argparse
import os
import re
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_models

CHECK = "check_scan_shift"
BENCH = "tests/checks/scan_shift_tb.sv"

# Chains of each level; the bench holds the clock of each
CHAINS = {"evb_group": 4, "shilka_evb": 20}
SRAM_CELLS = {"RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"}

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # port name: (direction, msb, lsb) or (direction, None, None)
        self.ranges = {}     # vector name: (msb, lsb)
        self.drivers = {}    # bit: ("port", bit) | ("alias", bit) | ("cell", instance, pin bit)
        self.instances = {}  # name: (cell, {pin bit: net bit})


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    out = []
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            out.append(("name", escaped))
        elif name is not None:
            out.append(("name", name))
        elif constant is not None:
            out.append(("const", constant))
        elif number is not None:
            out.append(("number", number))
        else:
            out.append(("symbol", symbol))
    return out


def constant_bits(text):
    width, value = text.lower().split("'")
    base = value[0] if value[0] != "s" else value[1]
    digits = value[1:] if value[0] != "s" else value[2:]
    digits = digits.replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xz" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise SyntaxError(f"expected '{expected}', found '{token[1]}' at token {self.position}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "const":
            self.take()
            return constant_bits(value)
        if kind == "number":
            self.take()
            return constant_bits(f"32'd{value}")
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                second = int(self.take()[1])
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{value}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{value}[{first}]"]
        if value in module.ranges:
            msb, lsb = module.ranges[value]
            step = -1 if msb >= lsb else 1
            return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
        return [value]

    def modules(self, directions):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.take()
                continue
            self.take("module")
            module = Module(self.take()[1])
            self.skip_statement()
            while self.peek()[1] != "endmodule":
                self.statement(module, directions)
            self.take("endmodule")
            found[module.name] = module
        return found

    def statement(self, module, directions):
        keyword = self.peek()[1]
        if keyword in ("input", "output", "inout", "wire"):
            self.take()
            bounds = self.range() if self.peek()[1] == "[" else (None, None)
            while True:
                name = self.take()[1]
                if bounds[0] is not None:
                    module.ranges[name] = bounds
                if keyword != "wire":
                    module.ports[name] = (keyword, *bounds)
                    if keyword == "input":
                        for bit in Parser.port_bits(name, bounds):
                            module.drivers[bit] = ("port", bit)
                if self.take()[1] == ";":
                    return
        if keyword == "assign":
            self.take()
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            for target, source in zip(left, right[-len(left):]):
                module.drivers[target] = ("alias", source)
            return
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take("#")
            depth = 0
            while True:
                symbol = self.take()[1]
                depth += symbol == "("
                depth -= symbol == ")"
                if depth == 0:
                    break
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        connections = {}
        pin_ranges = directions.get(cell, {})
        for pin, bits in pins.items():
            direction, msb, lsb = pin_ranges.get(pin, ("input", None, None))
            if msb is None and len(bits) > 1:
                msb, lsb = len(bits) - 1, 0
            for pin_bit, net in zip(Parser.port_bits(pin, (msb, lsb)), bits):
                connections[pin_bit] = net
                if direction == "output":
                    module.drivers[net] = ("cell", name, pin_bit)
        module.instances[name] = (cell, connections)

    @staticmethod
    def port_bits(name, bounds):
        msb, lsb = bounds
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def cell_directions(path):
    """Pin directions of the kit's cells from their Verilog model."""
    directions = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, flags=re.M | re.S):
        pins = {}
        for declaration in re.finditer(r"^\s*(input|output)\s+([^;]*);", match.group(3), flags=re.M):
            for pin in declaration.group(2).split(","):
                pins[pin.strip()] = (declaration.group(1), None, None)
        directions[match.group(1)] = pins
    for sram in SRAM_CELLS:
        directions[sram] = {"A_DOUT": ("output", None, None)}
    return directions


def read_netlist(path, directions):
    with open(path) as handle:
        return Parser(tokens_of(handle.read())).modules(directions)


def trace_chain(modules, module_name, out_bit, in_bit):
    """Follows a chain back from its scan output to its scan input, through
    buffers, inverters, assignments and the scan data pin of each flop and of
    hardened blocks. Returns the flop count, the polarity and, for a broken
    chain, where the trace stopped."""
    module = modules[module_name]
    net = out_bit
    flops = 0
    inverted = False
    seen = set()
    while True:
        if net in seen:
            return flops, inverted, f"loop at {net}"
        seen.add(net)
        driver = module.drivers.get(net)
        if driver is None:
            return flops, inverted, f"{net} has no driver"
        if driver[0] == "port":
            if net == in_bit:
                return flops, inverted, None
            return flops, inverted, f"reaches port {net}, not {in_bit}"
        if driver[0] == "alias":
            net = driver[1]
            continue
        _, instance, pin = driver
        cell, connections = module.instances[instance]
        if cell in modules:
            block_out = pin
            index = re.search(r"\[(\d+)\]$", block_out)
            block_in = f"scan_in[{index.group(1)}]" if index and block_out.startswith("scan_out") else None
            if block_in is None:
                return flops, inverted, f"reaches {instance}/{pin}, which is not a scan output"
            count, flipped, problem = trace_chain(modules, cell, block_out, block_in)
            if problem:
                return flops + count, inverted ^ flipped, f"inside {instance}: {problem}"
            flops += count
            inverted ^= flipped
            net = connections.get(block_in)
        elif "SCD" in connections and pin in ("Q", "Q_N"):
            flops += 1
            inverted ^= pin == "Q_N"
            net = connections["SCD"]
        elif re.match(r"sg13g2_(buf|dlygate)", cell) and "A" in connections:
            net = connections["A"]
        elif re.match(r"sg13g2_inv", cell) and "A" in connections:
            inverted = not inverted
            net = connections["A"]
        else:
            return flops, inverted, f"reaches {cell} {instance}/{pin}"
        if net is None:
            return flops, inverted, f"{instance} has an open scan input"


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of one level")
    parser.add_argument("--level", required=True, choices=sorted(CHAINS))
    parser.add_argument("--netlist", required=True, help="netlist of the level, with stitched chains")
    parser.add_argument("--block", help="netlist of the hardened partition, for the top")
    parser.add_argument("--out", required=True, help="folder for the bench build and logs")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
    arguments = parser.parse_args()
    started = time.time()
    chains = CHAINS[arguments.level]

    sim_models.need_tools(CHECK, ["iverilog", "vvp"])
    netlists = [arguments.netlist]
    if arguments.level == "shilka_evb":
        if not arguments.block:
            sim_models.fail(CHECK, "the top needs the partition's netlist (--block)")
        netlists.append(arguments.block)
    sim_models.need_files(CHECK, netlists + [BENCH])
    os.makedirs(arguments.out, exist_ok=True)
    cells = sim_models.cell_models(CHECK, os.path.join(arguments.out, "cells"))
    srams = sim_models.sram_models(CHECK)

    # Chain lengths from the netlist
    directions = cell_directions(sim_models.CELL_MODEL)
    modules = {}
    for path in reversed(netlists):
        try:
            parsed = read_netlist(path, directions)
        except (SyntaxError, ValueError, IndexError) as error:
            sim_models.fail(CHECK, f"cannot read {path}: {error}")
        for module in parsed.values():
            directions[module.name] = module.ports
        modules.update(parsed)
    if arguments.level not in modules:
        sim_models.fail(CHECK, f"{arguments.netlist} holds no module {arguments.level}")
    if arguments.level == "shilka_evb" and "evb_group" not in modules:
        sim_models.fail(CHECK, f"{arguments.block} holds no module evb_group")

    structure_failures = 0
    chain_file = os.path.join(arguments.out, "chains.txt")
    with open(chain_file, "w") as handle:
        for chain in range(chains):
            flops, inverted, problem = trace_chain(modules, arguments.level, f"scan_out[{chain}]", f"scan_in[{chain}]")
            if problem:
                structure_failures += 1
                print(f"FAIL  chain {chain}: trace back from scan_out[{chain}] stops after {flops} flops: {problem}")
            handle.write(f"{chain} {flops} {int(inverted)}\n")

    # Bench build and run
    binary = os.path.join(arguments.out, "scan_shift.vvp")
    defines = ["-DTOP_LEVEL"] if arguments.level == "shilka_evb" else []
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", *defines, "-s", "scan_shift_tb", "-o", binary,
               BENCH, *netlists, *cells, *srams]
    sim_models.run(CHECK, command, os.path.join(arguments.out, "iverilog.log"), arguments.timeout)
    output = sim_models.run(CHECK, ["vvp", "-n", binary, f"+chains={chain_file}"],
                            os.path.join(arguments.out, "vvp.log"), arguments.timeout)
    results = [line for line in output.splitlines() if line.startswith(("PASS", "FAIL", "SCAN SHIFT"))]
    print("\n".join(results))

    verdicts = [line for line in results if line.startswith("SCAN SHIFT")]
    elapsed = time.time() - started
    if not verdicts:
        sim_models.fail(CHECK, f"the simulation ended without a verdict, see {arguments.out}/vvp.log")
    if verdicts[-1] != "SCAN SHIFT PASS" or structure_failures:
        sim_models.fail(CHECK, f"{arguments.level} on {arguments.netlist} ({elapsed:.0f} s)")
    print(f"{CHECK}: PASS, {chains} chains of {arguments.level} on {arguments.netlist} ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
