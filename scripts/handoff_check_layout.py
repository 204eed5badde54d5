# Read-back of a level's hand-off GDS and LEF, run by klayout -zz -r
import os
import re
import sys

import pya

partitions = globals().get("partitions", "")
partition_gds = globals().get("partition_gds", "")
open_layers = globals().get("open_layers", "")
failures = []


def check(passed, message):
    print("%s  %s" % ("PASS" if passed else "FAIL", message))
    if not passed:
        failures.append(message)


# The cell's own shapes by layer, and its instances by cell name
def contents(cell):
    layout = cell.layout()
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts["%d/%d" % (info.layer, info.datatype)] = count
    for instance in cell.each_inst():
        key = layout.cell(instance.cell_index).name
        counts[key] = counts.get(key, 0) + (instance.na * instance.nb if instance.is_regular_array() else 1)
    return counts


# GDS
layout = pya.Layout()
layout.read(gds)
tops = sorted(cell.name for cell in layout.top_cells())
check(tops == [design], "%s has the one top cell %s (found %s)" % (gds, design, " ".join(tops)))

# The SRAM layouts hold empty placeholder cells of their bit kit.
placeholders = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_")
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not placeholders.match(cell.name)]
check(not empty, "every cell of %s has a layout (empty: %s)" % (gds, " ".join(empty[:10]) or "none"))

# Each partition's cell holds the partition's own GDS, by its shapes on each
# layer and its instances of each cell
for name in partitions.split():
    cell = layout.cell(name)
    if cell is None:
        check(False, "%s holds the partition %s" % (gds, name))
        continue
    reference = pya.Layout()
    reference.read(partition_gds)
    expected = contents(reference.cell(name))
    found = contents(cell)
    differing = sorted(key for key in set(expected) | set(found) if expected.get(key) != found.get(key))
    check(not differing, "%s in %s matches %s (%d shapes and instances; differing: %s)" %
          (name, gds, partition_gds, sum(found.values()), " ".join(differing[:10]) or "none"))

# LEF
# Read with the kit's layer map, which gives pins and obstructions their own
# data types.
platform = os.path.abspath(platform)
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef")]
abstract = pya.Layout()
abstract.read(os.path.abspath(lef), options)
macro = abstract.cell(design)
check(macro is not None and not macro.is_empty(), "%s loads with a macro %s" % (lef, design))
if macro is None:
    macro = abstract.create_cell(design)

top = layout.cell(design)
check(top is not None and macro.bbox().width() > 0 and
      abs(macro.dbbox().width() - top.dbbox().width()) < 10 and
      abs(macro.dbbox().height() - top.dbbox().height()) < 10,
      "%s outline %.2f x %.2f um agrees with the GDS %.2f x %.2f um" %
      (lef, macro.dbbox().width(), macro.dbbox().height(), top.dbbox().width(), top.dbbox().height()))

# Open layers
# A layer left to chip power is obstructed only where the level's own shapes
# are, and the abstract shows every shape there as a pin or an obstruction.
layer_numbers = {"TopMetal2": 134}
for name in open_layers.split():
    number = layer_numbers[name]

    def region(layout_of, cell, datatype):
        index = layout_of.find_layer(number, datatype)
        if index is None:
            return pya.Region()
        scale = layout_of.dbu / layout.dbu
        return pya.Region(cell.begin_shapes_rec(index)).transformed(pya.ICplxTrans(scale))

    drawn = region(layout, top, 0).merged()
    pins = region(abstract, macro, 2).merged()
    obstructions = region(abstract, macro, 4).merged()
    extra = obstructions - drawn
    check(extra.is_empty(), "%s obstructions in %s lie on the layout's own %s shapes (%.1f um2 beyond them)" %
          (name, lef, name, extra.area() * layout.dbu ** 2))
    missing = drawn - (pins + obstructions)
    check(missing.is_empty(), "every %s shape of %s is a pin or an obstruction in %s (%.1f um2 left out)" %
          (name, gds, lef, missing.area() * layout.dbu ** 2))
    print("NOTE  %s: %.0f um2 drawn, %.0f um2 of pins, %.0f um2 of obstructions, of %.0f um2 outline" %
          (name, drawn.area() * layout.dbu ** 2, pins.area() * layout.dbu ** 2,
           obstructions.area() * layout.dbu ** 2, macro.dbbox().area()))

if failures:
    print("handoff layout %s: FAIL (%d)" % (design, len(failures)))
    sys.exit(1)
print("handoff layout %s: PASS" % design)
