#!/usr/bin/env python3
"""Writes shilka_evb_bad.def, a placed top that fails the spine's mouth check and the top
chains' end rule."""

from pathlib import Path

UNITS = 1000
ROW = 3.78
SITE = 0.48

# Outline of the partition and the top's channels, from the levels' settings
partition = (1250.88, 790.02)
edge_channel = 29.76
spine_width = 89.76
band_height = 336.00
north_channel = 14.70
south_channel = 14.70
die = (2 * edge_channel + 2 * partition[0] + spine_width,
       south_channel + 2 * partition[1] + band_height + north_channel)
north_y = south_channel + partition[1] + band_height
spine_x = (edge_channel + partition[0], edge_channel + partition[0] + spine_width)

# Track grids as the floorplan makes them: layer, offset, pitch across x, pitch across y
tracks = [("Metal1", 0.0, 0.48, 0.42), ("Metal2", 0.0, 0.48, 0.42), ("Metal3", 0.0, 0.48, 0.42),
          ("Metal4", 0.0, 0.48, 0.42), ("Metal5", 0.0, 0.48, 0.42),
          ("TopMetal1", 1.46, 2.28, 2.28), ("TopMetal2", 2.0, 4.0, 4.0)]

north_pins = 32
spine_cells = 168
cell_width = 1.92


def dbu(value):
    return round(value * UNITS)


def on_row(y):
    return round(y / ROW) * ROW


def main():
    lines = [
        "# Written by write_shilka_evb_bad.py in this folder; edit that script instead.",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN shilka_evb ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;",
        f"DIEAREA ( 0 0 ) ( {dbu(die[0])} {dbu(die[1])} ) ;",
    ]
    for layer, offset, x_pitch, y_pitch in tracks:
        x_count = int((die[0] - offset) / x_pitch) + 1
        y_count = int((die[1] - offset) / y_pitch) + 1
        lines.append(f"TRACKS X {dbu(offset)} DO {x_count} STEP {dbu(x_pitch)} LAYER {layer} ;")
        lines.append(f"TRACKS Y {dbu(offset)} DO {y_count} STEP {dbu(y_pitch)} LAYER {layer} ;")

    # Partitions, as the floorplan places and orients them
    east_x = edge_channel + partition[0] + spine_width
    components = [
        ("u_group0", "evb_group", edge_channel, north_y, "N", "FIXED"),
        ("u_group1", "evb_group", edge_channel, south_channel, "FS", "FIXED"),
        ("u_group2", "evb_group", east_x, north_y, "FN", "FIXED"),
        ("u_group3", "evb_group", east_x, south_channel, "S", "FIXED"),
    ]

    # Band buffers below the north partitions, two rows of them
    band_cells = north_pins + spine_cells
    per_row = 130
    band_x = 0.5 * (spine_x[0] + spine_x[1]) - 0.5 * per_row * cell_width
    band_x = round(band_x / SITE) * SITE
    for index in range(band_cells):
        x = band_x + (index % per_row) * cell_width
        y = on_row(north_y - 2 * ROW) - (index // per_row) * ROW
        components.append((f"band_buffer_{index}", "sg13g2_buf_1", x, y, "N", "PLACED"))

    # Core-domain buffers in the north spine, well above the mouth
    spine_left = (int(spine_x[0] / SITE) + 4) * SITE
    per_row = int((spine_x[1] - spine_left - 2.0) / cell_width)
    for index in range(spine_cells):
        x = spine_left + (index % per_row) * cell_width
        y = on_row(north_y + 150.0) + (index // per_row) * ROW
        components.append((f"spine_buffer_{index}", "sg13g2_buf_1", x, y, "N", "PLACED"))

    # One buffer left in the mouth
    components.append(("mouth_buffer", "sg13g2_buf_1", round(0.5 * (spine_x[0] + spine_x[1]) / SITE) * SITE,
                       on_row(north_y + 5 * ROW), "N", "PLACED"))

    # A top chain whose last register also drives a functional port
    components.append(("chain_tail", "sg13g2_sdfrbpq_1", round(spine_x[0] / SITE) * SITE + 20 * SITE,
                       on_row(north_y - 40 * ROW), "N", "PLACED"))

    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orientation, status in components:
        lines.append(f"- {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orientation} ;")
    lines.append("END COMPONENTS")

    # North pins over the spine, each driven from the band
    lines.append(f"PINS {north_pins + 3} ;")
    pin_left = round((spine_x[0] + 10.0) / SITE) * SITE
    for bit in range(north_pins):
        x = pin_left + 2 * SITE * bit
        lines.append(f"- evt_data[{bit}] + NET evt_data[{bit}] + DIRECTION OUTPUT + USE SIGNAL")
        lines.append(f"  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( {dbu(x)} {dbu(die[1]) - 360} ) N ;")
    south_x = round((spine_x[0] + 20.0) / SITE) * SITE
    for index, (name, net, direction) in enumerate([("scan_in[16]", "scan_in[16]", "INPUT"),
                                                    ("scan_out[16]", "chain_tail_q", "OUTPUT"),
                                                    ("spill_gate", "chain_tail_q", "OUTPUT")]):
        x = south_x + 4 * SITE * index
        lines.append(f"- {name} + NET {net} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( {dbu(x)} 360 ) N ;")
    lines.append("END PINS")

    lines.append(f"NETS {north_pins + spine_cells + 2} ;")
    lines.append("- scan_in[16] ( PIN scan_in[16] ) ( chain_tail SCD ) ;")
    lines.append("- chain_tail_q ( chain_tail Q ) ( PIN scan_out[16] ) ( PIN spill_gate ) ;")
    for bit in range(north_pins):
        lines.append(f"- evt_data[{bit}] ( PIN evt_data[{bit}] ) ( band_buffer_{bit} X ) ;")
    for index in range(spine_cells):
        lines.append(f"- spine_net_{index} ( spine_buffer_{index} X ) ( band_buffer_{north_pins + index} A ) ;")
    lines.append("END NETS")
    lines.append("END DESIGN")

    Path(__file__).with_name("shilka_evb_bad.def").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
