#!/usr/bin/env python3
"""Static IR drop map of one supply net, as a small PNG.

Reads the voltage table that sign-off's IR check writes for the net (one row a
cell supply pin: instance, terminal, layer, x and y in um, voltage) and draws
the worst drop in each square bin, from white (no drop) through yellow to red
(the net's worst drop). Bins without a supply pin stay grey. The drop is
counted from the nominal supply: the supply minus the voltage for VDD, the
voltage itself for VSS.

  ir_map.py --voltages ir/VDD.voltage.csv --net VDD --supply 1.2 \
            --width 2651.04 --height 1945.44 --bin 10 --out map.png
"""

import argparse
import csv
import struct
import sys
import zlib


def read_drops(path, net, supply):
    drops = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            sys.exit("ir_map: %s lacks the columns %s" % (path, sorted(needed)))
        for row in reader:
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            drops.append((x, y, drop))
    if not drops:
        sys.exit("ir_map: %s has no rows" % path)
    return drops


def colour(fraction):
    """White at 0, yellow at 0.5, red at 1."""
    fraction = min(max(fraction, 0.0), 1.0)
    if fraction < 0.5:
        return (255, 255, int(255 * (1.0 - 2.0 * fraction)))
    return (255, int(255 * (2.0 - 2.0 * fraction)), 0)


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--voltages", required=True)
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    parser.add_argument("--bin", type=float, default=10.0, help="bin size, um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    drops = read_drops(arguments.voltages, arguments.net, arguments.supply)
    columns = int(arguments.width / arguments.bin) + 1
    lines = int(arguments.height / arguments.bin) + 1
    grid = [[None] * columns for _ in range(lines)]
    worst = max(drop for _, _, drop in drops)
    for x, y, drop in drops:
        column = min(max(int(x / arguments.bin), 0), columns - 1)
        line = min(max(int(y / arguments.bin), 0), lines - 1)
        if grid[line][column] is None or drop > grid[line][column]:
            grid[line][column] = drop

    rows = []
    for line in reversed(range(lines)):
        row = []
        for column in range(columns):
            drop = grid[line][column]
            row.extend((170, 170, 170) if drop is None else colour(drop / worst if worst > 0 else 0.0))
        rows.append(row)
    write_png(arguments.out, columns, lines, rows)
    print("ir_map: %s worst drop %.3f mV (%.3f%% of %.2f V), %d pins, %d x %d bins of %.0f um -> %s"
          % (arguments.net, worst * 1000, worst / arguments.supply * 100, arguments.supply,
             len(drops), columns, lines, arguments.bin, arguments.out))


if __name__ == "__main__":
    main()
