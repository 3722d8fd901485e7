import os
import re
import pya

kit = open("build/kit/kit.tcl").read()
lefs = re.findall(r"^set kit_tech_lef (\S+)$", kit, re.M)
lefs += re.findall(r"^set kit_cell_lef (\S+)$", kit, re.M)
lefs += re.findall(r"^set kit_macro_lef\(\S+\) (\S+)$", kit, re.M)
if "extra_lef" in globals():
    lefs += [os.path.abspath(path) for path in extra_lef.split()]

# Cells take their LEF shapes, and each gets an outline.
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (20/0)"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(layer_props)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")

# Rails and cell-internal Metal1 hide the placement, so the cells show as filled outlines instead. A
# routed level is filled wall to wall, so its picture shows the wires above Metal1 without outlines.
wires = globals().get("wires", "0") == "1"
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if node.source.startswith("7/") or node.source.startswith("20/") or (wires and node.source.startswith("8/")):
        node.visible = False
    iterator.next()
if not wires:
    outline = pya.LayerPropertiesNode()
    outline.source = "20/0"
    outline.fill_color = 0x4070b0
    outline.frame_color = 0x1a3a80
    outline.dither_pattern = 1
    view.insert_layer(view.end_layers(), outline)

view.zoom_fit()
view.save_image(png_file, int(width), int(int(width) * float(aspect)))
