# Hand-off GDS of one level from its final GDS, run by klayout -zz -r
import shutil
import sys

import pya

partitions = globals().get("partitions", "")
partition_gds = globals().get("partition_gds", "")

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    print("ERROR: %s has top cells %s, not %s" % (gds, " ".join(tops), design))
    sys.exit(1)

# Partitions
# The top's final GDS holds the partitions' layouts once their own GDS
# existed when it was streamed, and a black box of the abstract's outline
# before. A black box gets the partition's GDS here, and otherwise the file
# is copied as it is. Cells of the same name are the kit's and the same in
# both files, so the top's own are kept.
merged_any = False
for name in partitions.split():
    cell = layout.cell(name)
    if cell is None:
        print("ERROR: %s holds no cell %s" % (gds, name))
        sys.exit(1)
    if not cell.is_empty():
        print("NOTE: %s already holds the layout of %s" % (gds, name))
        continue
    cell.name = name + "_black_box"
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(partition_gds, options)
    merged = layout.cell(name)
    for parent_index in list(cell.each_parent_cell()):
        for instance in list(layout.cell(parent_index).each_inst()):
            if instance.cell_index == cell.cell_index():
                instance.cell_index = merged.cell_index()
    cell.delete()
    merged_any = True
    print("NOTE: merged %s into %s from %s" % (name, design, partition_gds))

if merged_any:
    layout.write(out)
else:
    shutil.copyfile(gds, out)
print("wrote %s with %d cells" % (out, len(list(layout.each_cell()))))
