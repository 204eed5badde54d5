# Small PNG of a placed or routed level, from its DEF and the platform's LEFs
# Run: klayout -zz -r scripts/layout_picture.py -rd design=X.def -rd lefs="A.lef B.lef" -rd out=Y.png
import os
import pya

# LEF paths count from the DEF's folder unless they are absolute
lefs = [os.path.abspath(path) for path in lefs.split()]
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = lefs
config.read_lef_with_def = True

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.add_missing_layers()
view.max_hier()
view.zoom_fit()

width = int(width) if "width" in globals() else 900
box = top.dbbox()
height = max(1, int(width * box.height() / max(box.width(), 1e-9)))
view.save_image(out, width, height)
print(f"layout_picture: {out} {width}x{height}")
