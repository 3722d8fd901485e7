import re
import pya

kit = open("build/kit/kit.tcl").read()
lefs = re.findall(r"^set kit_tech_lef (\S+)$", kit, re.M)
lefs += re.findall(r"^set kit_cell_lef (\S+)$", kit, re.M)
lefs += re.findall(r"^set kit_macro_lef\(\S+\) (\S+)$", kit, re.M)

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(layer_props)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_file, int(width), int(int(width) * float(aspect)))
