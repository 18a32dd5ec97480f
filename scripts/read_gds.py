# ==============================================================================
# read_gds.py    Chip GDS read back by KLayout
# ==============================================================================

import sys

import pya

gds_file = globals()["gds_file"]
die_side = float(globals()["die_side"])
top_name = "camden"

failures = 0


def result(ok, text):
    global failures
    if ok:
        print(f"ok    {text}")
    else:
        print(f"FAIL  {text}")
        failures += 1


layout = pya.Layout()
layout.read(gds_file)
top_cells = [cell.name for cell in layout.top_cells()]
result(top_cells == [top_name], f"top cells {', '.join(top_cells)}")

# The seal ring spans the die, so the top cell's box is the die outline.
if top_name in top_cells:
    box = layout.cell(top_name).dbbox()
    result(box == pya.DBox(0, 0, die_side, die_side),
           f"{top_name} box ({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g}) um")
print(f"note  {layout.cells()} cells, database unit {layout.dbu:g} um")

print(f"read_gds: {failures} failed")
sys.exit(1 if failures else 0)
