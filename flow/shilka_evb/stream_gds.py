# Streams the top's final DEF with the kit's cell layouts and the partition's GDS into one GDS, run by klayout -zz -r
import os
import sys

import pya

folder = os.path.abspath(folder)
platform = os.path.abspath(platform)
partition_lef = os.path.abspath(partition_lef)
partition_gds = os.path.abspath(partition_gds)

# LEF and layer map paths are given absolute: the technology file would
# otherwise look for them from the DEF's folder, and vias go missing with
# only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                                   os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
                                   partition_lef]

layout = pya.Layout()
layout.read(os.path.join(folder, "6_final.def"), options)
top_index = layout.cell(design).cell_index()

# Cell views from LEF are emptied and replaced by their layouts. Until the
# partition has its own GDS, its cell stays empty: a black box of the
# abstract's outline.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(os.path.join(platform, "gds", "sg13g2_stdcell.gds"))
black_boxes = []
if os.path.exists(partition_gds):
    layout.read(partition_gds)
else:
    black_boxes.append("evb_group")

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(layout.cell(design))

# The SRAM layouts hold empty placeholder cells of their bit kit.
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name not in black_boxes and not cell.name.startswith("RM_IHPSG13_1P_BITKIT_16x2_"):
        print("ERROR: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print("ERROR: orphan cell %s" % cell.name)
        errors += 1
for name in black_boxes:
    print("NOTE: %s is a black box, since %s does not exist yet" % (name, partition_gds))

result.write(os.path.join(folder, "6_final.gds"))
print("wrote %s with %d cells, %d errors" % (os.path.join(folder, "6_final.gds"), result.cells(), errors))
sys.exit(1 if errors else 0)
