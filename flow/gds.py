import os
import re
import pya

kit = open("build/kit/kit.tcl").read()
lefs = re.findall(r"^set kit_tech_lef (\S+)$", kit, re.M)
lefs += re.findall(r"^set kit_cell_lef (\S+)$", kit, re.M)
lefs += re.findall(r"^set kit_macro_lef\(\S+\) (\S+)$", kit, re.M)
streams = re.findall(r"^set kit_cell_gds (\S+)$", kit, re.M)
macro_streams = dict(re.findall(r"^set kit_macro_gds\((\S+)\) (\S+)$", kit, re.M))
for block_lef, block_gds in zip(extra_lef.split(), extra_gds.split()):
    lefs.append(os.path.abspath(block_lef))
    streams.append(os.path.abspath(block_gds))

# DEF
# The kit's map puts wires on datatype 0, pins on 2 and their labels on 25.
technology = pya.Technology()
technology.load(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.map")
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    raise RuntimeError(f"gds: {def_file} has no cell {design}")

# CELL LAYOUTS
# The DEF gives only abstracts, which are emptied and filled from the streams. Vias that the DEF made stay.
used = set(layout.cell(index).name for index in top.each_child_cell())
streams += [path for name, path in macro_streams.items() if name in used]
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for stream in streams:
    layout.read(stream)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)

# The kit's RAMs hold some empty cells of their own, so only the placed masters are checked.
empty = [result.cell(index).name for index in result_top.each_child_cell() if result.cell(index).is_empty()]
if empty:
    raise RuntimeError(f"gds: no layout for {', '.join(sorted(empty))}")
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
if orphans:
    raise RuntimeError(f"gds: cells outside the top: {', '.join(sorted(orphans))}")

# A block's vias take its name, so that a level above can merge its own vias of the same name.
for cell in result.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"{design}_{cell.name}"

result.write(gds_file)
print(f"gds: {gds_file}, {sum(1 for _ in result.each_cell())} cells")
