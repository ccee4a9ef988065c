import os
import re
import sys

from openroad import Design, Tech

build = os.environ.get("BUILD_DIR", "build/vbp")
settings_file = os.environ.get("FLOW_SETTINGS", "flow/config.mk")
misses = []


def miss(message):
    if len(misses) < 40:
        print(f"MISS {message}")
    misses.append(message)


def open_item(key, message):
    # A miss listed under its key in signoff/pending stays open and does not fail the check.
    try:
        rows = open("signoff/pending").read().splitlines()
    except OSError:
        rows = []
    if any(row.split()[:1] == [key] for row in rows):
        print(f"OPEN {key}: {message}")
    else:
        miss(message)


def stop(message):
    print(f"CHECK_FLOORPLAN ERROR: {message}")
    sys.exit(1)


# SETTINGS
# A later file of the list overrides an earlier one, as make reads them.
settings = {}
for path in settings_file.split():
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    joined = []
    for number, line in enumerate(lines, 1):
        if joined and joined[-1][1].endswith("\\"):
            joined[-1] = (joined[-1][0], joined[-1][1][:-1] + " " + line.strip())
        else:
            joined.append((number, line))
    for number, line in joined:
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        found = re.fullmatch(r"export ([A-Z_0-9]+) =\s*(.*)", line)
        if not found:
            stop(f"{path}:{number} is not a setting: {line}")
        settings[found.group(1)] = found.group(2).strip()
for key in ("UTILIZATION", "BOX_AREA_MAX", "MACRO", "MACRO_HALO", "CHANNEL_ROWS", "SCAN_CHAINS", "SCAN_CORE_CHAINS",
            "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "TOP_SUPPLY_LAYER", "PIN_LAYER_HORIZONTAL", "PIN_LAYER_VERTICAL"):
    if key not in settings:
        stop(f"{settings_file} has no {key}")
try:
    target = float(settings["UTILIZATION"]) if settings["UTILIZATION"] else None
    halo = float(settings["MACRO_HALO"])
    box_limit = float(settings["BOX_AREA_MAX"])
    channel_rows = float(settings["CHANNEL_ROWS"])
    chain_count = int(settings["SCAN_CHAINS"])
    core_chains = int(settings["SCAN_CORE_CHAINS"])
except ValueError as error:
    stop(f"{settings_file}: {error}")
macro_name = settings["MACRO"]


def load(name):
    path = f"{build}/{name}"
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    return tech, design, design.getBlock()


# ROUTING LAYERS
# Signals stay on M1 to M7, and M8 and M9 carry only the supply.
def layer_number(name):
    found = re.fullmatch(r"M(\d)", name)
    if not found:
        stop(f"{name} is not a metal layer")
    return int(found.group(1))


if layer_number(settings["MAX_ROUTING_LAYER"]) > 7:
    miss(f"signals may route up to {settings['MAX_ROUTING_LAYER']}, beyond M7")
if layer_number(settings["MIN_ROUTING_LAYER"]) < 1:
    miss(f"signals start on {settings['MIN_ROUTING_LAYER']}")
if settings["TOP_SUPPLY_LAYER"] != "M9":
    miss(f"the supply tops out on {settings['TOP_SUPPLY_LAYER']}, not M9")
for key in ("PIN_LAYER_HORIZONTAL", "PIN_LAYER_VERTICAL"):
    if layer_number(settings[key]) > 7:
        miss(f"{key} is {settings[key]}, above the signal layers")
print(f"routing layers: signals {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, "
      f"supply to {settings['TOP_SUPPLY_LAYER']}")

# UTILIZATION
# Standard cells and macros of the synthesized netlist over the area of the L, at the floorplan.
tech, design, block = load("2_1_floorplan.odb")
dbu = block.getDbUnitsPerMicron()
polygon = block.getDieAreaPolygon()
points = [(point.getX() / dbu, point.getY() / dbu) for point in polygon.getPoints()]
if len(points) > 1 and points[0] == points[-1]:
    points.pop()
outline_area = abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2
cell_area = sum(inst.getMaster().getArea() for inst in block.getInsts()) / dbu**2
utilization = cell_area / outline_area
if target is None:
    print(f"utilization: {100 * utilization:.2f}% of the L ({outline_area:.1f} um2, {len(points)} corners), "
          f"in a fixed outline with no target")
else:
    print(f"utilization: {100 * utilization:.2f}% of the L ({outline_area:.1f} um2, {len(points)} corners), "
          f"target {100 * target:.0f}%")
if target is not None and abs(utilization - target) > 0.01:
    open_item("floorplan_utilization",
              f"utilization {100 * utilization:.2f}% lies beyond {100 * target:.0f} +- 1 points")
if len(points) != 6:
    miss(f"the outline has {len(points)} corners, not the L's 6")
box = block.getDieArea()
box_area = box.dx() * box.dy() / dbu**2
print(f"box: {box_area:.0f} um2, at most {box_limit:.0f} um2")
if box_area > box_limit:
    open_item("vbp:goals:die_area_um2", f"the box of {box_area:.0f} um2 exceeds {box_limit:.0f} um2")

# NOTCH SHARE
# Where the settings bound it, the notch must take its share of the box.
if settings.get("NOTCH_SHARE_BOUNDS"):
    low, high = (float(word) for word in settings["NOTCH_SHARE_BOUNDS"].split())
    share = 100 * (1 - outline_area / box_area)
    print(f"notch: {share:.2f}% of the box, bounds {low:.0f} to {high:.0f}%")
    if not low <= share <= high:
        miss(f"the notch takes {share:.2f}% of the box, outside {low:.0f} to {high:.0f}%")

# PLACED DESIGN
tech, design, block = load("3_1_global_place.odb")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width, height = die.xMax() / dbu, die.yMax() / dbu
points = [(point.getX() / dbu, point.getY() / dbu) for point in block.getDieAreaPolygon().getPoints()]
inner = [(x, y) for x, y in points if 0 < x < width and 0 < y < height]
if len(inner) != 1:
    stop("cannot find the notch corner of the outline")
corner_x, corner_y = inner[0]
macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == macro_name]
table_count = (len(macros) - 4) // 4
if len(macros) != 4 * table_count + 4 or not 3 <= table_count <= 5:
    miss(f"{len(macros)} macros do not make 4N+4 for N = 3 to 5")


def box_of(inst):
    box = inst.getBBox()
    return box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu


# KEEP-OUTS
# Each macro has a halo on every side, and neither a row nor a fixed cell lies in it. Global placement
# may still overlap a halo, and only rows decide where detailed placement puts a cell.
keepout_misses = 0
grow = round(halo * dbu)
for inst in macros:
    box = inst.getHalo()
    if box is None or min(box.xMin(), box.yMin(), box.xMax(), box.yMax()) < grow:
        miss(f"{inst.getName()} has no {halo} um halo")
        keepout_misses += 1


def in_keepout(a0, b0, a1, b1):
    for macro in macros:
        x0, y0, x1, y1 = box_of(macro)
        if a0 < x1 + halo - 1e-3 and x0 - halo + 1e-3 < a1 and b0 < y1 + halo - 1e-3 and y0 - halo + 1e-3 < b1:
            return macro
    return None


for row in block.getRows():
    box = row.getBBox()
    macro = in_keepout(box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
    if macro is not None:
        miss(f"row {row.getName()} runs into the keep-out of {macro.getName()}")
        keepout_misses += 1
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isFixed():
        continue
    macro = in_keepout(*box_of(inst))
    if macro is not None:
        miss(f"{inst.getName()} lies in the keep-out of {macro.getName()}")
        keepout_misses += 1
print(f"keep-outs: {len(macros)} macros, {keepout_misses} misses")

# MACRO ORIENTATION
# In each bank pair the left macro is mirrored and the right one is not, so all pins face the channel, and
# the channel holds rows of its own.
groups = {}
for inst in macros:
    name = inst.getName()
    table = re.search(r"g_table\D*(\d+)\D*u_table", name)
    if table:
        groups.setdefault(f"table {table.group(1)}", []).append(inst)
    elif re.search(r"u_chooser", name):
        groups.setdefault("chooser", []).append(inst)
    elif not re.search(r"u_checkpoint\W+u_(flush|retire)_copy", name):
        miss(f"macro {name} belongs to no table, chooser or checkpoint copy")
rows = [row.getBBox() for row in block.getRows()]
for group, members in sorted(groups.items()):
    columns = sorted({round(box_of(inst)[0], 3) for inst in members})
    if len(columns) != 2:
        miss(f"{group} stands in {len(columns)} columns, not 2")
        continue
    for inst in members:
        expected = "MY" if round(box_of(inst)[0], 3) == columns[0] else "R0"
        if inst.getOrient() != expected:
            miss(f"{inst.getName()} is {inst.getOrient()}, so its pins face away from the channel")
    left_edge = max(box_of(inst)[2] for inst in members if round(box_of(inst)[0], 3) == columns[0])
    channel = columns[1] - left_edge
    if channel - 2 * halo < channel_rows - 1e-3:
        miss(f"{group} has a {channel:.2f} um channel, whose rows are under {channel_rows} um")
    lower = min(box_of(inst)[1] for inst in members)
    upper = max(box_of(inst)[3] for inst in members)
    channel_row_count = sum(1 for row in rows if row.xMin() / dbu >= left_edge - 1e-3 and
                            row.xMax() / dbu <= columns[1] + 1e-3 and lower <= row.yMin() / dbu < upper)
    if channel_row_count == 0:
        miss(f"{group} has no rows in its channel")
    print(f"orientation: {group}, {len(members)} macros, channel {channel:.2f} um, {channel_row_count} rows in it")

# PIN SIDES
# A pin's shape touches its edge and lies wholly inside the L, so that none reaches into the notch.
tolerance = 0.05
sides = [
    (r"^(ahb_|retire_|clk_core$|core_rst_n$|hclk$|hresetn$)", "west", lambda x0, y0, x1, y1: x0 <= tolerance),
    (r"^fetch_", "north", lambda x0, y0, x1, y1: y1 >= height - tolerance and x1 <= corner_x),
    (r"^tage_", "notch vertical", lambda x0, y0, x1, y1: abs(x1 - corner_x) <= tolerance and y0 >= corner_y),
    (r"^final_", "notch horizontal", lambda x0, y0, x1, y1: abs(y1 - corner_y) <= tolerance and x0 >= corner_x),
    (r"^(value_|flush_)", "south", lambda x0, y0, x1, y1: y0 <= tolerance),
    (r"^(scan_en$|test_mode$|scan_in|scan_out)", "east of the south arm",
     lambda x0, y0, x1, y1: x1 >= width - tolerance and y1 <= corner_y),
]
pin_count = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    rule = next((side for side in sides if re.search(side[0], name)), None)
    if rule is None:
        miss(f"port {name} belongs to no interface")
        continue
    pins = bterm.getBPins()
    if not pins:
        miss(f"port {name} is not placed")
        continue
    box = pins[0].getBBox()
    x0, y0, x1, y1 = box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu
    if not rule[2](x0, y0, x1, y1):
        miss(f"port {name} at ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) is not on the {rule[1]} edge")
    outside = x0 < -1e-3 or y0 < -1e-3 or x1 > width + 1e-3 or y1 > height + 1e-3
    if outside or (x1 > corner_x + 1e-3 and y1 > corner_y + 1e-3):
        miss(f"port {name} at ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) reaches outside the L")
    pin_count += 1
print(f"pin sides: {pin_count} ports checked")


# SCAN CHAINS
def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        master = driver.getInst().getMaster().getName()
        if master.startswith("ICG"):
            net = driver.getInst().findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = driver.getInst().findITerm("A").getNet()
        else:
            return None
    return None


flops = {inst.getName() for inst in block.getInsts() if re.match(r"(SDF|DFF)", inst.getMaster().getName())}
plain = [name for name in flops if not block.findInst(name).getMaster().getName().startswith("SDF")]
if plain:
    miss(f"{len(plain)} flops are not scan flops, for example {plain[0]}")
seen = set()
for index in range(chain_count):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None or scan_in.getNet() is None or scan_out.getNet() is None:
        miss(f"chain {index} has no connected scan_in or scan_out port")
        continue
    net = scan_in.getNet()
    chain = []
    while not any(bterm.getName() == f"scan_out[{index}]" for bterm in net.getBTerms()):
        following = [term.getInst() for term in net.getITerms()
                     if term.getMTerm().getName() == "SI" and term.getInst().getName() not in seen]
        if len(following) != 1:
            miss(f"chain {index} breaks after {len(chain)} flops")
            break
        inst = following[0]
        seen.add(inst.getName())
        chain.append(inst)
        net = inst.findITerm("QN").getNet()
        if net is None:
            miss(f"chain {index} ends at {inst.getName()} without reaching scan_out[{index}]")
            break
    domains = {clock_port(inst.findITerm("CLK")) for inst in chain}
    expected = "hclk" if index == core_chains else "clk_core"
    if domains != {expected}:
        miss(f"chain {index} holds registers of {sorted(str(d) for d in domains)}, not only {expected}")
    if chain and re.search(r"sync.*stage1", chain[-1].getName()):
        miss(f"chain {index} ends on the synchronizer first stage {chain[-1].getName()}")
    print(f"scan chain {index}: {len(chain)} flops, {expected}")
if chain_count != core_chains + 1:
    miss(f"{chain_count} chains with {core_chains} for clk_core leave other than one for hclk")
unchained = flops - seen
if unchained:
    miss(f"{len(unchained)} flops are on no chain, for example {sorted(unchained)[0]}")


# SPARE CELLS
# Where the settings ask for spares, the newest placed database must hold the clusters as planned: every
# input on its cluster's tie-low cell, every output open or in use, gates kept from repair, each flop clocked
# from clk_core, a share of the standard cells within the plan's bounds, and no register far from a cluster.
if settings.get("SPARE_CLUSTER"):
    spare_share_bounds = (2.0, 3.0)
    spare_distance_limit = 40.0
    plan = {}
    for item in settings["SPARE_CLUSTER"].split():
        master, count = item.split(":")
        plan[master] = int(count)
    plan[settings["SPARE_TIE"]] = plan.get(settings["SPARE_TIE"], 0) + 1
    stages = sorted(name for name in os.listdir(build) if re.fullmatch(r"[3-6]_\w+\.odb", name)
                    and "unstitched" not in name and name >= "3_3")
    if not stages:
        stop(f"no database after detailed placement in {build}")
    tech, design, block = load(stages[-1])
    dbu = block.getDbUnitsPerMicron()
    clusters = {}
    standard = 0
    registers = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        standard += 1
        found = re.match(r"spare_(\d+)_", inst.getName())
        if found:
            clusters.setdefault(found.group(1), []).append(inst)
        elif master.isSequential():
            registers.append(inst)
    spare_count = sum(len(members) for members in clusters.values())
    used = 0
    sites = []
    for number, members in sorted(clusters.items()):
        kinds = {}
        for inst in members:
            kinds[inst.getMaster().getName()] = kinds.get(inst.getMaster().getName(), 0) + 1
        if kinds != plan:
            miss(f"cluster spare_{number} holds {kinds}, not the plan's {plan}")
        tie = block.findNet(f"spare_{number}_tie")
        for inst in members:
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
            in_use = inst.getMaster().getName() != settings["SPARE_TIE"] and \
                any(iterm.getNet() is not None for iterm in outputs)
            used += in_use
            for iterm in inst.getITerms():
                if not iterm.isInputSignal() or in_use:
                    continue
                net = iterm.getNet()
                pin = iterm.getMTerm().getName()
                if pin == "CLK":
                    if clock_port(iterm) != "clk_core":
                        miss(f"{inst.getName()}/CLK is not clocked from clk_core")
                elif net is None or net != tie:
                    miss(f"{inst.getName()}/{pin} is not tied to spare_{number}_tie")
            if not inst.getMaster().isSequential() and not in_use and not inst.isDoNotTouch():
                miss(f"{inst.getName()} is free to repair")
        boxes = [inst.getBBox() for inst in members]
        sites.append((sum(box.xMin() + box.xMax() for box in boxes) / 2 / dbu / len(boxes),
                      sum(box.yMin() + box.yMax() for box in boxes) / 2 / dbu / len(boxes)))
    if not clusters:
        miss(f"{stages[-1]} has no spare cells")
    else:
        share = 100 * spare_count / standard
        centres = []
        for inst in registers:
            box = inst.getBBox()
            centres.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
        farthest = max(min(abs(rx - x) + abs(ry - y) for x, y in sites) for rx, ry in centres)
        print(f"spare cells: {len(clusters)} clusters, {spare_count} cells, {used} in use, {share:.2f}% of "
              f"{standard} standard cells in {stages[-1]} (plan {spare_share_bounds[0]:.0f} to "
              f"{spare_share_bounds[1]:.0f}%)")
        print(f"spare cells: largest distance from a register to the nearest cluster {farthest:.1f} um "
              f"(limit {spare_distance_limit:.0f} um)")
        if not spare_share_bounds[0] <= share <= spare_share_bounds[1]:
            miss(f"spare cells are {share:.2f}% of standard cells")
        if farthest > spare_distance_limit:
            miss(f"a register lies {farthest:.1f} um from the nearest spare cluster")


# REGION DENSITY
# In the compact outline every table stands in the south arm, so the rows fall into the west arm, the
# channels of the bank pairs, the value strip under the tables and the strip under the notch's horizontal
# edge. Each region's placed standard cells must stay within the plan's density.
if settings.get("FLOORPLAN_STYLE") == "row":
    density_limit = float(settings.get("REGION_DENSITY_MAX", "0"))
    if not density_limit:
        stop("the compact outline needs REGION_DENSITY_MAX")
    import json
    with open(f"{build}/floorplan.json") as file:
        plan = json.load(file)
    stages = sorted(name for name in os.listdir(build) if re.fullmatch(r"[3-6]_\w+\.odb", name)
                    and "unstitched" not in name)
    if not stages:
        stop(f"no placed database in {build}")
    tech, design, block = load(stages[-1])
    dbu = block.getDbUnitsPerMicron()
    macro_boxes = [box_of(inst) for inst in block.getInsts() if inst.getMaster().isBlock()]
    arm_low = plan["west_range"][0]
    tables_low = min(box[1] for box in macro_boxes) - halo
    tables_east = max(box[2] for box in macro_boxes) + halo

    def region_of(x, y):
        if y >= arm_low - 1e-3:
            return "west arm" if x < plan["corner_x"] else "notch strip"
        if y <= tables_low + 1e-3:
            return "value strip"
        if x >= tables_east - 1e-3:
            return "scan strip"
        return "channels"

    row_area = {}
    for row in block.getRows():
        box = row.getBBox()
        name = region_of((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
        row_area[name] = row_area.get(name, 0.0) + box.dx() * box.dy() / dbu**2
    cell_area = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE" or re.match(r"(TAPCELL|FILLER|DECAP)", master.getName()):
            continue
        box = inst.getBBox()
        name = region_of((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
        cell_area[name] = cell_area.get(name, 0.0) + master.getArea() / dbu**2
    for name in sorted(row_area):
        density = cell_area.get(name, 0.0) / row_area[name]
        print(f"region density: {name}, {cell_area.get(name, 0.0):.1f} um2 of cells in {row_area[name]:.1f} um2 "
              f"of rows, {100 * density:.1f}% in {stages[-1]} (limit {100 * density_limit:.0f}%)")
        if density > density_limit:
            miss(f"the {name} is {100 * density:.1f}% full, over {100 * density_limit:.0f}%")
    for name in ("west arm", "channels", "value strip", "notch strip"):
        if name not in row_area:
            miss(f"the compact outline has no rows in its {name}")
    for name in sorted(set(cell_area) - set(row_area)):
        miss(f"{cell_area[name]:.1f} um2 of cells lie in the {name}, which has no rows")

if misses:
    print(f"CHECK_FLOORPLAN FAIL: {len(misses)} misses")
    sys.exit(1)
print("CHECK_FLOORPLAN PASS")
