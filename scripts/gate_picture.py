import os
import re
import pya

kit = open("build/kit/kit.tcl").read()
lefs = re.findall(r"^set kit_tech_lef (\S+)$", kit, re.M)
lefs += re.findall(r"^set kit_cell_lef (\S+)$", kit, re.M)
lefs += re.findall(r"^set kit_macro_lef\(\S+\) (\S+)$", kit, re.M)

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(layer_props)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")

# The routing shows faint under the markers: Metal1 and the cells' inside are hidden.
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if node.source.startswith("7/") or node.source.startswith("8/") or node.source.startswith("20/"):
        node.visible = False
    else:
        node.fill_color = 0xd8d8d8
        node.frame_color = 0xd8d8d8
    iterator.next()

# MARKERS
# The clock tree's buffers in blue, 8 um wide, and the clock gates over them in red, 12 um wide, so that
# each shows at this scale.
layout = view.active_cellview().layout()
top = view.active_cellview().cell
groups = {"buffers": (0x2050c0, r"^(clkbuf|clkload|delaybuf|clock_root|clock_floor|boundary_clock)", 4.0),
          "gates": (0xd02020, r"sg13g2_slgcp_", 6.0)}
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(def_file).read()).group(1))
counts = {}
for index, (name, (color, pattern, size)) in enumerate(groups.items()):
    half = int(size / layout.dbu)
    layer = layout.layer(200 + index, 0)
    counts[name] = 0
    for match in placed.finditer(open(def_file).read()):
        instance, master, x, y = match.groups()
        if not re.search(pattern, master if name == "gates" else instance):
            continue
        cx = int(int(x) / units / layout.dbu)
        cy = int(int(y) / units / layout.dbu)
        top.shapes(layer).insert(pya.Box(cx - half, cy - half, cx + half, cy + half))
        counts[name] += 1
    marker = pya.LayerPropertiesNode()
    marker.source = f"{200 + index}/0"
    marker.fill_color = color
    marker.frame_color = color
    marker.dither_pattern = 0
    view.insert_layer(view.end_layers(), marker)
if counts["gates"] == 0:
    raise RuntimeError(f"gate_picture: no clock gate in {def_file}")

view.zoom_fit()
view.save_image(png_file, int(width), int(int(width) * float(aspect)))
print(f"gate_picture: {png_file}, {counts['gates']} clock gates, {counts['buffers']} clock buffers")
