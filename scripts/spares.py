import json
import os
import re
import sys

import odb
from openroad import Design, Tech

setting = os.environ.get
build = setting("BUILD_DIR")
database_path = f"{build}/3_2_resize.odb"


def fail(message):
    print(f"SPARE ERROR: {message}")
    sys.exit(1)


tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
database = tech.getDB()

# SETTINGS
# SPARE_CLUSTER lists MASTER:COUNT, and SPARE_GRID the columns and rows of cluster sites over the core.
cluster = []
for item in setting("SPARE_CLUSTER", "").split():
    found = re.fullmatch(r"(\w+):(\d+)", item)
    if not found:
        fail(f"SPARE_CLUSTER item {item} is not MASTER:COUNT")
    master = database.findMaster(found.group(1))
    if master is None:
        fail(f"no master {found.group(1)}")
    cluster.append((master, int(found.group(2))))
if not cluster:
    fail("SPARE_CLUSTER is empty")
tie_master = database.findMaster(setting("SPARE_TIE", ""))
if tie_master is None:
    fail(f"no tie master {setting('SPARE_TIE')}")
columns, rows = (int(word) for word in setting("SPARE_GRID", "").split())
with open(f"{build}/floorplan.json") as file:
    floorplan = json.load(file)
micron = block.getDbUnitsPerMicron()
halo = float(setting("MACRO_HALO"))

# SITES
# A grid point that falls on a macro or its halo moves to the nearest edge of the keep-out that leaves it on
# free rows.
core = block.getCoreArea()
core_box = [core.xMin() / micron, core.yMin() / micron, core.xMax() / micron, core.yMax() / micron]
keep_outs = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        keep_outs.append((box.xMin() / micron - halo - 1.0, box.yMin() / micron - halo - 1.0,
                          box.xMax() / micron + halo + 1.0, box.yMax() / micron + halo + 1.0))


def in_notch(x, y):
    return x > floorplan["corner_x"] - 2.0 and y > floorplan["corner_y"] - 2.0


def free(x, y):
    if not (core_box[0] + 2.0 < x < core_box[2] - 2.0 and core_box[1] + 1.0 < y < core_box[3] - 1.0):
        return False
    if in_notch(x, y):
        return False
    return not any(box[0] < x < box[2] and box[1] < y < box[3] for box in keep_outs)


def settle(x, y):
    if free(x, y):
        return x, y
    candidates = []
    for box in keep_outs:
        if box[0] < x < box[2] and box[1] < y < box[3]:
            candidates += [(box[0] - 0.5, y), (box[2] + 0.5, y), (x, box[1] - 0.5), (x, box[3] + 0.5)]
    candidates = [point for point in candidates if free(*point)]
    if not candidates:
        return None
    return min(candidates, key=lambda point: abs(point[0] - x) + abs(point[1] - y))


# A point in the notch within half a pitch of its edges moves out across the nearer edge.
pitch_x = (core_box[2] - core_box[0]) / columns
pitch_y = (core_box[3] - core_box[1]) / rows
sites = []
dropped = []
for row in range(rows):
    for column in range(columns):
        x = core_box[0] + (column + 0.5) * pitch_x
        y = core_box[1] + (row + 0.5) * pitch_y
        site = None
        if not in_notch(x, y):
            site = settle(x, y)
        elif x - floorplan["corner_x"] < pitch_x / 2 or y - floorplan["corner_y"] < pitch_y / 2:
            moves = [(floorplan["corner_x"] - 2.5, y), (x, floorplan["corner_y"] - 2.5)]
            moves = [settle(*point) for point in moves]
            moves = [point for point in moves if point]
            if moves:
                site = min(moves, key=lambda point: abs(point[0] - x) + abs(point[1] - y))
        if site:
            sites.append(site)
        elif not in_notch(x, y):
            dropped.append((x, y))
for x, y in dropped:
    print(f"SPARE grid point ({x:.1f}, {y:.1f}) has no free place near it and is dropped")

# CLUSTERS
# Every input of a cluster, the flop's data and scan pins included, takes the cluster's tie-low cell, and
# every output is left open. The flop's clock joins clk_core so that the tree builder gives it a leaf.
clock_net = block.findBTerm("clk_core").getNet()
ground = block.findNet("VSS")
power = block.findNet("VDD")
added = 0
for number, (x, y) in enumerate(sites):
    prefix = f"spare_{number:02d}"
    # The tie cell's name differs from its net's, since a SPEF name map that gives both one name leaves
    # the net's nodes unread.
    tie_net = odb.dbNet_create(block, f"{prefix}_tie")
    cells = [(tie_master, f"{prefix}_tielo")]
    for master, count in cluster:
        kind = re.sub(r"_ASAP7_75t_\w+$", "", master.getName()).lower()
        cells += [(master, f"{prefix}_{kind}_{index}") for index in range(count)]
    for index, (master, name) in enumerate(cells):
        inst = odb.dbInst_create(block, master, name)
        inst.setLocation(int((x + 0.6 * (index % 6 - 2.5)) * micron), int((y + 0.27 * (index // 6 - 1)) * micron))
        inst.setPlacementStatus("PLACED")
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind == "POWER":
                iterm.connect(power)
            elif kind == "GROUND":
                iterm.connect(ground)
            elif master == tie_master and iterm.isOutputSignal():
                iterm.connect(tie_net)
            elif iterm.isClocked() or iterm.getMTerm().getName() == "CLK":
                iterm.connect(clock_net)
            elif iterm.isInputSignal():
                iterm.connect(tie_net)
        if not master.isSequential():
            inst.setDoNotTouch(True)
        added += 1
    tie_net.setDoNotTouch(True)

# FIGURES
# The distance from a register to its nearest cluster is taken between centres, along the axes.
registers = [inst for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getName().startswith("spare_")]
if not registers:
    fail("no registers")
farthest = 0.0
farthest_name = ""
for inst in registers:
    box = inst.getBBox()
    rx = (box.xMin() + box.xMax()) / 2 / micron
    ry = (box.yMin() + box.yMax()) / 2 / micron
    distance = min(abs(rx - x) + abs(ry - y) for x, y in sites)
    if distance > farthest:
        farthest, farthest_name = distance, inst.getName()
logic = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
         and inst.getMaster().getType() == "CORE"]
print(f"SPARE {len(sites)} clusters of {added // len(sites)} cells, {added} cells, "
      f"{100 * added / len(logic):.2f}% of {len(logic)} placed cells")
print(f"SPARE largest distance from a register to its nearest cluster {farthest:.1f} um ({farthest_name})")
for number, (x, y) in enumerate(sites):
    print(f"SPARE cluster spare_{number:02d} at ({x:.1f}, {y:.1f})")
design.writeDb(database_path)
