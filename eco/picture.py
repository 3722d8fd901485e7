import json
import os
import re
import pya

# The changed region of release 1.3's top: the spare cells that the patch uses (filled, blue) and the
# wires of every net that the metal-only stage routed (red), over the rest of the routing on Metal2 to
# Metal4 (grey).
kit = open("build/kit/kit.tcl").read()
lefs = re.findall(r"^set kit_tech_lef (\S+)$", kit, re.M)
lefs += re.findall(r"^set kit_cell_lef (\S+)$", kit, re.M)
lefs += re.findall(r"^set kit_macro_lef\(\S+\) (\S+)$", kit, re.M)
lefs += [os.path.abspath(path) for path in extra_lef.split()]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_net_names = True
options.lefdef_config.net_property_name = "net"
options.lefdef_config.instance_property_name = "name"
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CHANGED NETS AND CELLS
plan = json.load(open(plan_file))
cells = {cell["cell"] for cell in plan["cells"]}
nets = set()
for line in open(log_file):
    found = re.match(r"net (?:rerouted|added|released): (\S+)", line)
    if found:
        nets.add(found.group(1).replace("\\", ""))

dbu = layout.dbu
wires = layout.layer(1000, 0)
spares = layout.layer(1001, 0)
region = pya.Box()
for instance in top.each_inst():
    name = instance.property("name") or ""
    if instance.cell.name in ("",):
        continue
    if name in cells:
        top.shapes(spares).insert(instance.bbox())
        region += instance.bbox()
if region.empty():
    # The DEF reader keeps instance names only as properties of some versions: fall back to the plan.
    for cell in plan["cells"]:
        box = pya.Box(int(cell["x"] / dbu), int(cell["y"] / dbu), int((cell["x"] + 6) / dbu), int((cell["y"] + 3.78) / dbu))
        top.shapes(spares).insert(box)
        region += box

routing = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name in ("Metal2", "Metal3", "Metal4") or (info.layer in (10, 30, 50) and info.datatype == 0):
        routing[index] = info
changed_boxes = 0
for index in routing:
    for shape in top.shapes(index).each():
        net = shape.property("net")
        if net is not None and str(net).replace("\\", "") in nets:
            top.shapes(wires).insert(shape)
            changed_boxes += 1
if changed_boxes == 0:
    raise RuntimeError("no wire of a changed net found in the DEF")

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for index, info in routing.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}"
    node.frame_color = 0xc8c8c8
    node.fill_color = 0xe4e4e4
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
for source, colour in (("1001/0", 0x2060d0), ("1000/0", 0xd02020)):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0
    node.width = 2
    view.insert_layer(view.end_layers(), node)
margin = int(40 / dbu)
view.zoom_box(pya.DBox.from_ibox(region.enlarged(margin, margin)) * dbu)
view.max_hier()
view.save_image(png_file, int(width), int(int(width) * float(aspect)))
print(f"picture: {changed_boxes} wire shapes of {len(nets)} nets, {len(cells)} spare cells")
