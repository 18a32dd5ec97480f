# ==============================================================================
# 14_gds.py    Chip GDS with seal ring and metal fill
# ==============================================================================

import os
import subprocess

import pya

flow_dir = globals().get("flow_dir", "build/flow")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
srams = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]
top_name = "camden"

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "libs.ref", "sg13g2_io", "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
] + [os.path.join(kit, "libs.ref", "sg13g2_sram", "lef", name + ".lef") for name in srams]

gds_files = [
    os.path.join(kit, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "libs.ref", "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(platform, "gds", "bondpad_70x70.gds"),
] + [os.path.join(kit, "libs.ref", "sg13g2_sram", "gds", name + ".gds") for name in srams]

# The SRAM views hold empty bit-cell placeholders.
allowed_empty = ("RM_IHPSG13_1P_BITKIT_16x2_",)

# ------------------------------------------------------------------------------
# DEF into the layout
# ------------------------------------------------------------------------------

# The technology file's LEF list counts from the DEF's folder and silently
# drops the vias of a DEF read from elsewhere, so absolute paths are set here.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")

layout = pya.Layout()
layout.read(os.path.join(flow_dir, "final.def"), options)
top_index = layout.cell(top_name).cell_index()

# LEF abstracts are emptied, so the cells' own GDS fills them.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

chip = pya.Layout()
chip.dbu = layout.dbu
top = chip.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

errors = 0
for cell in chip.each_cell():
    if cell.is_empty() and not cell.name.startswith(allowed_empty):
        print(f"[ERROR] cell {cell.name} has no GDS")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1

# ------------------------------------------------------------------------------
# Pin shapes
# ------------------------------------------------------------------------------

# The kit's decks read a pin (datatype 2) as metal only where drawn metal
# (datatype 0) lies under it, so top-level pins are copied to drawing.
metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
for number in metals.values():
    pins = chip.find_layer(number, 2)
    if pins is None:
        continue
    drawn = chip.layer(number, 0)
    region = pya.Region(top.shapes(pins))
    top.shapes(drawn).insert(region - pya.Region(top.shapes(drawn)))

# ------------------------------------------------------------------------------
# Seal ring
# ------------------------------------------------------------------------------

# The seal ring spans the die outline that the DEF gives.
with open(os.path.join(flow_dir, "final.def")) as definition:
    for line in definition:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_units = int(line.split()[3])
        if line.startswith("DIEAREA"):
            numbers = [int(item) for item in line.replace("(", " ").replace(")", " ").split()[1:5]]
            break
die_x0, die_y0, die_x1, die_y1 = [value / def_units for value in numbers]

seal_file = os.path.join(flow_dir, "sealring.gds")
environment = dict(os.environ, PDK="ihp-sg13g2",
                   KLAYOUT_PATH=os.path.join(kit, "libs.tech", "klayout"))
subprocess.run(
    ["klayout", "-n", "sg13g2", "-zz",
     "-r", os.path.join(kit, "libs.tech", "klayout", "tech", "scripts", "sealring.py"),
     "-rd", f"width={die_x1 - die_x0}", "-rd", f"height={die_y1 - die_y0}",
     "-rd", f"offset_x={die_x0}", "-rd", f"offset_y={die_y0}",
     "-rd", f"output={seal_file}"],
    check=True, env=environment)

seal = pya.Layout()
seal.read(seal_file)
seal_top = seal.top_cell()
seal_cell = chip.create_cell(seal_top.name)
seal_cell.copy_tree(seal_top)
top.insert(pya.CellInstArray(seal_cell.cell_index(), pya.Trans()))

# ------------------------------------------------------------------------------
# Metal fill
# ------------------------------------------------------------------------------

# The kit's filler.py took most of an hour on its Activ and poly step at this
# die size, so fill is drawn here in tiles with fill_region. Run 07's single
# pass of 2 um squares on a 3 um step left Metal2 at 25.8% of the die (35%
# needed) and windows of 800 um under 25% on Metal2 to Metal5, and it had no
# GatPoly fill (12.7% of the die, 15% needed). Metal fill is now drawn in
# passes, each in what the one before leaves, with smaller squares each
# time, and Metal5 also fills over the SRAMs, which block only the lower
# layers. Two passes brought Metal2 to 32.7% only and three to 34.4% (run
# 08), so Metal1 and Metal2 get three at the 0.42 um fill spacing, and
# Metal2 three more of 1 um squares on grids shifted by a quarter, a half
# and three quarters of a step, which find the gaps that the third pass's
# grid missed (34.78% with the half step alone). Three Metal2 windows were
# still 0.02 to 0.14 points under 25% on run 08's layout, so six more passes
# shift the grid along one axis only. The first two of them gave 0.03 to
# 0.06 points more on that layout. Each entry gives layer number, the
# width, step and grid shift (both axes, or x and y) of each pass, and
# keep-out from drawn shapes, in um. Metal3 gets the three passes too, since three of its
# windows over the lane channel stayed under 25% in run 08.
fill_rules = [
    ("Metal1",    8,   [(4.5, 4.92), (2.0, 2.42), (1.0, 1.42)], 0.42),
    ("Metal2",    10,  [(4.5, 4.92), (2.0, 2.42), (1.0, 1.42), (1.0, 1.42, 0.71),
                        (1.0, 1.42, 0.35), (1.0, 1.42, 1.06), (1.0, 1.42, 0.71, 0.0),
                        (1.0, 1.42, 0.0, 0.71), (1.0, 1.42, 0.35, 0.0), (1.0, 1.42, 0.0, 0.35),
                        (1.0, 1.42, 1.06, 0.0), (1.0, 1.42, 0.0, 1.06)], 0.42),
    ("Metal3",    30,  [(4.5, 4.92), (2.0, 2.42), (1.0, 1.42)], 0.42),
    ("Metal4",    50,  [(2.0, 3.0), (1.0, 1.5)],                0.42),
    ("Metal5",    67,  [(2.0, 3.0), (1.0, 1.5)],                0.42),
    ("TopMetal1", 126, [(5.0, 8.05)],                           3.0),
    ("TopMetal2", 134, [(5.0, 8.05)],                           3.0),
]

# Activ fill squares of 3.4 um on a 5 um step, each crossed by a GatPoly
# strip of 4.2 by 1.4 um, as the kit's own fill pattern does. The strip ends
# 0.4 um beyond the square (0.18 needed) and 0.8 um from the next strip. Both
# keep 1.1 um from drawn Activ, GatPoly, Cont, implants and wells, which
# covers the kit's Activ and GatPoly fill spacings.
activ_step = 5.0


def microns(value):
    return int(round(value / chip.dbu))


seal_layer = chip.find_layer(39, 0)
inside = pya.Region(top.begin_shapes_rec(seal_layer)).holes()
inside.merge()

# Pads, bond pads and SRAMs are kept free of fill whole, but for Metal5, which
# crosses the SRAMs. Their metal and the standard cells' are never flattened,
# which took too long at this size. Cell outlines keep Metal1, Activ and
# GatPoly fill out of every cell, since filler cells close the rows.
pad_outlines = pya.Region()
macro_outlines = pya.Region()
cell_outlines = pya.Region()
for instance in top.each_inst():
    name = chip.cell(instance.cell_index).name
    if name.startswith("VIA_") or name == seal_top.name:
        continue
    if name.startswith(("sg13g2_IO", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        pad_outlines.insert(instance.bbox())
    elif name.startswith("RM_IHPSG13"):
        macro_outlines.insert(instance.bbox())
    cell_outlines.insert(instance.bbox())
pad_outlines.merge()
macro_outlines.merge()
cell_outlines.merge()


def drawn_shapes(number):
    shapes = pya.RecursiveShapeIterator(chip, top, chip.layer(number, 0))
    for pattern in ("sg13g2_*", "bondpad*", "RM_IHPSG13*"):
        shapes.unselect_cells(pattern)
    region = pya.Region(shapes)
    region.merge()
    return region


def fill_cell(name, number, width, height=None):
    cell = chip.create_cell(name)
    cell.shapes(chip.layer(number, 22)).insert(
        pya.Box(0, 0, microns(width), microns(height if height else width)))
    return cell


def draw_fill(cell, region, step, margin=0.0, shift_x=0.0, shift_y=None):
    footprint = pya.Box(microns(-margin), microns(-margin),
                        microns(step - margin), microns(step - margin))
    shift_y = shift_x if shift_y is None else shift_y
    top.fill_region(region, cell.cell_index(), footprint, pya.Point(microns(shift_x), microns(shift_y)))
    print(f"[INFO] fill {cell.name}")


for name, number, passes, keep_out in fill_rules:
    blocked = drawn_shapes(number) + pad_outlines
    if name != "Metal5":
        blocked += macro_outlines
    if name == "Metal1":
        blocked += cell_outlines
    region = inside - blocked.sized(microns(keep_out))
    region.merge()
    for index, (width, step, *shift) in enumerate(passes):
        placed = pya.Region(top.begin_shapes_rec(chip.layer(number, 22)))
        rest = region - placed.sized(microns(keep_out))
        rest.merge()
        draw_fill(fill_cell(f"{name}_FILL_{index}", number, width), rest, step, 0.0, *shift)

# The footprint reaches 0.8 um beyond the Activ square on every side, so the
# strips' ends stay inside it.
activ_cell = fill_cell("Activ_FILL", 1, 3.4)
strips = chip.layer(5, 22)
activ_cell.shapes(strips).insert(pya.Box(microns(-0.4), microns(1.0), microns(3.8), microns(2.4)))
blocked = cell_outlines.sized(microns(1.1)) + pad_outlines + macro_outlines
for number in (1, 5, 6, 14, 28, 31):
    blocked += drawn_shapes(number).sized(microns(1.1))
region = inside - blocked
region.merge()
draw_fill(activ_cell, region, activ_step, 0.8)

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

chip.write(os.path.join(flow_dir, "final.gds"))
print(f"[INFO] wrote {os.path.join(flow_dir, 'final.gds')} with {errors} errors")
if errors:
    raise SystemExit(1)
