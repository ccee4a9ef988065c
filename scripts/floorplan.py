import json
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

setting = os.environ.get
build = setting("BUILD_DIR")
top = setting("TOP")
utilization = float(setting("UTILIZATION") or 0)
fixed_corner_x = setting("NOTCH_CORNER_X")
halo = float(setting("MACRO_HALO"))
macro_name = setting("MACRO")


def fail(message):
    print(f"FLOORPLAN ERROR: {message}")
    sys.exit(1)


# LOAD NETLIST
tech = Tech()
platform = setting("PLATFORM_DIR")
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for flavour in setting("VT_FLAVOURS").split():
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{flavour[:-2]}_1x_220121a.lef")
tech.readLef(f"{platform}/lef/{macro_name}.lef")
design = Design(tech)
design.evalTclString("source flow/libraries.tcl")
design.readVerilog(f"{build}/1_synth.v")
design.link(top)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
row_site = None
for library in tech.getDB().getLibs():
    row_site = row_site or library.findSite(setting("SITE"))
site_width = row_site.getWidth() / dbu
row_height = row_site.getHeight() / dbu

# AREA
macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == macro_name]
others = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getMaster().getName() != macro_name]
if others:
    fail(f"unexpected block {others[0].getName()} of {others[0].getMaster().getName()}")
master = tech.getDB().findMaster(macro_name)
macro_width = master.getWidth() / dbu
macro_height = master.getHeight() / dbu
cell_area = sum(inst.getMaster().getArea() for inst in block.getInsts() if not inst.getMaster().isBlock()) / dbu**2
macro_area = len(macros) * macro_width * macro_height


def snap(value, pitch):
    return round(value / pitch) * pitch


# MACRO GROUPS
tables = {}
chooser = {}
checkpoint = {}
for inst in macros:
    name = inst.getName()
    table = re.search(r"g_table\D*(\d+)\D*u_table\D*g_bank\D*(\d+)", name)
    bank = re.search(r"u_chooser\D*g_bank\D*(\d+)", name)
    copy = re.search(r"u_checkpoint\W+u_(flush|retire)_copy", name)
    if table:
        tables.setdefault(int(table.group(1)), {})[int(table.group(2))] = inst
    elif bank:
        chooser[int(bank.group(1))] = inst
    elif copy:
        checkpoint[copy.group(1)] = inst
    else:
        fail(f"macro {name} belongs to no table, chooser bank or checkpoint copy")
table_count = len(tables)
if sorted(tables) != list(range(table_count)) or any(sorted(banks) != [0, 1, 2, 3] for banks in tables.values()):
    fail(f"tables and banks are incomplete: {sorted((k, sorted(b)) for k, b in tables.items())}")
if sorted(chooser) != [0, 1] or sorted(checkpoint) != ["flush", "retire"]:
    fail("chooser banks or checkpoint copies are missing")
if not 3 <= table_count <= 5:
    fail(f"{table_count} tables, the floorplan holds 3 to 5")

# GRIDS
# Macros sit on the site grid in x, and in y on rows whose offset also puts their M4 pins on M4 tracks.
m4_pitch = tech.getDB().getTech().findLayer("M4").getPitch() / dbu
y_grid = row_height * m4_pitch / math.gcd(round(row_height * 1000), round(m4_pitch * 1000)) * 1000
grid = 0.54  # 10 sites and 2 rows
core_space = 1.08


def up(value, pitch):
    return math.ceil(value / pitch - 1e-6) * pitch


def down(value, pitch):
    return math.floor(value / pitch + 1e-6) * pitch


# TABLE SIZE
# A bank pair is two macros whose pin edges face one channel of rows. A table is two pairs stacked with no
# halo between them, since no pin faces the other pair.
channel = up(float(setting("CHANNEL_ROWS")) + 2 * halo, site_width)
pair_width = 2 * macro_width + channel
table_height = up(macro_height, y_grid) + macro_height
gap = 2 * halo
final_strip = float(setting("FINAL_STRIP"))
scan_strip = float(setting("SCAN_STRIP"))
value_strip = float(setting("VALUE_STRIP"))
column_min = float(setting("COLUMN_MIN"))

# OUTLINE
# In the compact style every table stands in the south arm, so the west arm holds logic only. The box is
# the largest under its limit at the width of the tables, and the notch corner gives the notch its share.
style = setting("FLOORPLAN_STYLE", "")
south_lower = up(core_space + value_strip + halo, y_grid) if style == "row" else up(core_space + halo, y_grid)
corner_y = up(south_lower + table_height + halo + final_strip, grid)
if style == "row":
    columns = table_count + 1
    width = up(core_space + halo + columns * pair_width + (columns - 1) * gap + halo + scan_strip + core_space, grid)
    height = down(float(setting("BOX_AREA_MAX")) / width, grid)
    notch_share = float(setting("NOTCH_SHARE")) / 100
    corner_x = up(width - notch_share * width * height / (height - corner_y), grid)
    west_tables = core_space
else:
    # The south arm's height and width and the west arm's height follow from the tables they hold. The west
    # arm's width W_x is then the one that puts the L at the target utilization.
    west_lower = up(corner_y + halo, y_grid)
    height = up(west_lower + table_height + halo + core_space, grid)
    south_arm = halo + 3 * pair_width + 2 * gap + halo + scan_strip + core_space
    if fixed_corner_x:
        corner_x = float(fixed_corner_x)
    else:
        target_area = (cell_area + macro_area) / utilization
        corner_x = snap((target_area - south_arm * corner_y) / height, grid)
    width = up(corner_x + south_arm, grid)
    west_tables = core_space + halo + 2 * pair_width + gap + halo
    if corner_x - west_tables < column_min - 1e-6:
        fail(f"the west arm is {corner_x:.2f} um wide, which leaves a column of {corner_x - west_tables:.2f} um "
             f"beside tables 1 and 2 against {column_min:.2f} um")
die = [(0, 0), (width, 0), (width, corner_y), (corner_x, corner_y), (corner_x, height), (0, height)]
core = [(core_space, core_space), (width - core_space, core_space), (width - core_space, corner_y - core_space),
        (corner_x - core_space, corner_y - core_space), (corner_x - core_space, height - core_space),
        (core_space, height - core_space)]
outline_area = width * height - (width - corner_x) * (height - corner_y)
box_area = width * height
notch_share = 100 * (width - corner_x) * (height - corner_y) / box_area
achieved = 100 * (cell_area + macro_area) / outline_area


def points(polygon):
    return " ".join(f"{x:.3f} {y:.3f}" for x, y in polygon)


design.evalTclString(f"initialize_floorplan -site {setting('SITE')} -die_area {{{points(die)}}} "
                     f"-core_area {{{points(core)}}}")
design.evalTclString(f"source {setting('PLATFORM_DIR')}/openRoad/make_tracks.tcl")
print(f"FLOORPLAN outline {width:.2f} x {height:.2f} um, box {box_area:.0f} um2, notch corner "
      f"({corner_x:.2f}, {corner_y:.2f}), notch {notch_share:.1f}% of the box")
print(f"FLOORPLAN cells {cell_area:.1f} um2, macros {len(macros)} x {macro_width * macro_height:.1f} um2, "
      f"L {outline_area:.1f} um2, utilization {achieved:.2f}% "
      + (f"with the notch corner fixed at x = {corner_x:.2f} um" if fixed_corner_x
         else f"against {100 * utilization:.0f}%"))
if not fixed_corner_x and abs(achieved - 100 * utilization) > 1.0:
    fail(f"utilization {achieved:.2f}% is outside {100 * utilization:.0f} +- 1%")
if box_area > float(setting("BOX_AREA_MAX")):
    fail(f"the box of {box_area:.0f} um2 exceeds {setting('BOX_AREA_MAX')} um2")

placements = []


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(round(x * dbu), round(y * dbu))
    inst.setPlacementStatus("FIRM")
    placements.append(inst)


def place_pair(left_bank, right_bank, left, lower):
    place(left_bank, left, lower, "MY")
    place(right_bank, up(left + macro_width + channel, site_width), lower, "R0")


def place_table(banks, left, lower):
    place_pair(banks[0], banks[2], left, lower)
    place_pair(banks[1], banks[3], left, up(lower + macro_height, y_grid))


if style == "row":
    # ROW OF COLUMNS
    # Table 1 stands at the west edge, and the column east of it holds the checkpoint copies with the chooser
    # pair above them, under the notch corner. Tables 2 onwards follow east, longer histories further out.
    order = [tables[0], None] + [tables[number] for number in range(1, table_count)]
    left = up(core_space + halo, site_width)
    upper = up(south_lower + macro_height, y_grid)
    for banks in order:
        if banks is None:
            place_pair(checkpoint["flush"], checkpoint["retire"], left, south_lower)
            place_pair(chooser[0], chooser[1], left, upper)
        else:
            place_table(banks, left, south_lower)
        left = up(left + pair_width + gap, site_width)
else:
    # WEST ARM
    # Tables 1 and 2 stand against the west and north edges. The column between table 2 and the notch's
    # vertical edge carries the fetch pins and registers, the hash and, at its foot, the select logic.
    left = up(core_space + halo, site_width)
    place_table(tables[0], left, west_lower)
    place_table(tables[1], up(left + pair_width + gap, site_width), west_lower)

    # SOUTH ARM
    # Tables stand on the south edge from the notch corner outwards, longer histories further east.
    left = up(corner_x + halo, site_width)
    for number in range(2, table_count):
        place_table(tables[number], left, south_lower)
        left = up(left + pair_width + gap, site_width)

    # CORNER SQUARE
    # The chooser pair stands against the notch corner. The retire copy stands at the west edge under table 1
    # with its pins facing the training logic, and the flush copy above the value strip with its pins facing
    # west, toward the history register.
    top_lower = down(corner_y - halo - macro_height, y_grid)
    place_pair(chooser[0], chooser[1], down(corner_x - halo - pair_width, site_width), top_lower)
    place(checkpoint["retire"], up(core_space + halo, site_width), top_lower, "MY")
    flush_lower = up(core_space + value_strip, y_grid)
    flush_left = down((corner_x - macro_width) / 2, site_width)
    place(checkpoint["flush"], flush_left, flush_lower, "R0")

# LEGALITY
boxes = []
for inst in placements:
    box = inst.getBBox()
    x0, y0, x1, y1 = box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu
    in_notch = x1 > corner_x - core_space and y1 > corner_y - core_space
    if x0 < core_space or y0 < core_space or x1 > width - core_space or y1 > height - core_space or in_notch:
        fail(f"{inst.getName()} at ({x0:.3f}, {y0:.3f}) lies outside the core")
    for other, (a0, b0, a1, b1) in boxes:
        apart = 2 * halo - 1e-6
        stacked = abs(x0 - a0) < 1e-6 and max(y0 - b1, b0 - y1) > -1e-6
        if x0 - a1 < apart and a0 - x1 < apart and y0 - b1 < apart and b0 - y1 < apart and not stacked:
            fail(f"{inst.getName()} lies within the keep-out of {other}")
    boxes.append((inst.getName(), (x0, y0, x1, y1)))

# KEEP-OUTS
# The halo keeps standard cells off the macro's edges; the tap stage cuts the rows under it.
grow = round(halo * dbu)
for inst in placements:
    odb.dbBox_create(inst, grow, grow, grow, grow)

summary = {
    "width": width, "height": height, "corner_x": corner_x, "corner_y": corner_y, "core_space": core_space,
    "cell_area": cell_area, "macro_area": macro_area, "outline_area": outline_area, "tables": table_count,
    "channel": channel, "halo": halo, "utilization": achieved, "box_area": box_area, "column_left": west_tables,
}
if style == "row":
    summary.update(style=style, west_range=[south_lower + table_height + halo, height], south_range=[0.0, width])
with open(f"{build}/floorplan.json", "w") as file:
    json.dump(summary, file, indent=1)
print(f"FLOORPLAN {len(placements)} macros placed, {table_count} tables, channel {channel:.2f} um")
design.writeDb(f"{build}/2_1_floorplan_macros.odb")
