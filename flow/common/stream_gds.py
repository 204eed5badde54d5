# Streams the final DEF with the kit's cell and SRAM layouts into one GDS, run by klayout -zz -r
import os
import re
import sys

import pya

folder = os.path.abspath(folder)
platform = os.path.abspath(platform)
macro_names = macros.split()

# LEF and layer map paths are given absolute: the technology file would
# otherwise look for them from the DEF's folder, and vias go missing with
# only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
lefs = ["sg13g2_tech.lef", "sg13g2_stdcell.lef"] + [name + ".lef" for name in macro_names]
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in lefs]

layout = pya.Layout()
layout.read(os.path.join(folder, "6_final.def"), options)
top_index = layout.cell(design).cell_index()

# Cell views from LEF are emptied and replaced by their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
layouts = ["sg13g2_stdcell.gds"] + [name + ".gds" for name in macro_names]
for name in layouts:
    layout.read(os.path.join(platform, "gds", name))

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(layout.cell(design))

# The SRAM layouts hold empty placeholder cells of their bit kit.
placeholders = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not placeholders.match(cell.name):
        print("ERROR: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print("ERROR: orphan cell %s" % cell.name)
        errors += 1

result.write(os.path.join(folder, "6_final.gds"))
print("wrote %s with %d cells, %d errors" % (os.path.join(folder, "6_final.gds"), result.cells(), errors))
sys.exit(1 if errors else 0)
