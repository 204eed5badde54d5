# Bad and good cases for the antenna check on GDS, written at run time
# Run: klayout -zz -r scripts/antenna_cases.py -rd cells=CELL_LIBRARY_GDS -rd out=FOLDER
# Each case is one inverter whose input climbs a via stack to a Metal4 line
# 500 um long, about 400 times its gate area, against the limit of 200:
# - antenna_open: no diode on the net, which must fail on Metal4;
# - antenna_low: a diode joined to the input on Metal1, which must pass;
# - antenna_high: a diode that joins the net only on Metal5, above the
#   Metal4 line, which must fail on Metal4 as well, since a diode protects a
#   gate only from the metal layer that joins them.
# The cells come from the kit's cell library, read where it lies.
import os
import pya

cells_gds = globals()["cells"]
out = globals()["out"]

METAL = {1: (8, 0), 2: (10, 0), 3: (30, 0), 4: (50, 0), 5: (67, 0)}
VIA = {1: (19, 0), 2: (29, 0), 3: (49, 0), 4: (66, 0)}


def box(cell, layout, layer, x0, y0, x1, y1):
    index = layout.layer(*layer)
    cell.shapes(index).insert(pya.DBox(x0, y0, x1, y1))


def stack(cell, layout, x, y, top):
    # A via stack from Metal1 up to the given metal, centred on (x, y)
    for level in range(1, top):
        box(cell, layout, VIA[level], x - 0.095, y - 0.095, x + 0.095, y + 0.095)
        box(cell, layout, METAL[level + 1], x - 0.2, y - 0.2, x + 0.2, y + 0.2)


def case(name, diode):
    layout = pya.Layout()
    layout.dbu = 0.001
    layout.read(cells_gds)
    top = layout.create_cell(name)
    inverter = layout.cell("sg13g2_inv_1")
    antenna = layout.cell("sg13g2_antennanp")
    if inverter is None or antenna is None:
        raise SystemExit("FAIL  sg13g2_inv_1 or sg13g2_antennanp is not in %s" % cells_gds)
    top.insert(pya.DCellInstArray(inverter.cell_index(), pya.DTrans(0.0, 0.0)))
    # The inverter's input pin A lies on Metal1 at (0.31, 1.52) to (0.625, 1.85).
    gate_x, gate_y = 0.47, 1.685
    stack(top, layout, gate_x, gate_y, 4)
    box(top, layout, METAL[4], gate_x - 500.0, gate_y - 0.1, gate_x + 0.2, gate_y + 0.1)
    if diode != "none":
        # The diode's pin A lies on Metal1 at (0.38, 1.13) to (0.63, 2.68) of
        # the cell, here placed 3 um to the right.
        top.insert(pya.DCellInstArray(antenna.cell_index(), pya.DTrans(3.0, 0.0)))
        diode_x = 3.0 + 0.505
        if diode == "metal1":
            box(top, layout, METAL[1], gate_x - 0.1, gate_y - 0.15, diode_x + 0.1, gate_y + 0.15)
        else:
            stack(top, layout, diode_x, gate_y, 5)
            box(top, layout, VIA[4], gate_x - 0.095, gate_y - 0.095, gate_x + 0.095, gate_y + 0.095)
            box(top, layout, METAL[5], gate_x - 0.2, gate_y - 0.2, diode_x + 0.2, gate_y + 0.2)
    # Keep only the cells that the case uses
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.prune_cell(index, -1)
    layout.write(os.path.join(out, name + ".gds"))


os.makedirs(out, exist_ok=True)
case("antenna_open", "none")
case("antenna_low", "metal1")
case("antenna_high", "metal5")
