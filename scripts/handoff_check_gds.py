import sys
import pya

inside = globals().get("inside", "")
layout = pya.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    print(f"handoff_check gds: {gds_file} does not open: {error}")
    sys.exit(1)

tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    print(f"handoff_check gds: {gds_file} has top cells {tops}, not {level} alone")
    sys.exit(1)

top = layout.cell(level)
placed = 0
if inside:
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == inside)
    if placed == 0:
        print(f"handoff_check gds: {gds_file} places no {inside} in {level}")
        sys.exit(1)

box = top.dbbox()
print(f"handoff_check gds {level} cells {layout.cells()} placed {inside or '-'} {placed} "
      f"box {box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f}")
