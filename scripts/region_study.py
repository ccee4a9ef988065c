import argparse
import bisect
import collections
import json
import re
import statistics
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True)
parser.add_argument("--rst", action="store_true")
parser.add_argument("--regions", choices=("spare", "compact"), default="spare")
parser.add_argument("--libs", default="")
parser.add_argument("--sdc", default="")
parser.add_argument("--spef", default="")
arguments = parser.parse_args()
build = Path(arguments.build)
compact = arguments.regions == "compact"


def fail(message):
    print(f"STUDY ERROR: {message}")
    sys.exit(1)


def load(name):
    if not (build / name).is_file():
        fail(f"{build / name} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(build / name))
    return database.getChip().getBlock() if database.getChip() else fail(f"{build / name} holds no design")


def escape(text):
    return re.sub(r"([\\_*`|(])", r"\\\1", str(text)) if arguments.rst else str(text)


def table(title, header, rows):
    rows = [header] + rows
    if arguments.rst:
        print(f"\n{title}\n{'~' * len(title)}\n\n.. list-table::\n   :header-rows: 1\n")
        print("\n".join(f"   {'  ' if index else '* '}- {escape(cell)}".rstrip() for row in rows
                        for index, cell in enumerate(row)))
        return
    widths = [max(len(str(row[index])) for row in rows) for index in range(len(header))]
    print(f"\n{title}")
    for row in rows:
        print("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))).rstrip())


def note(text):
    print(f"\n{escape(text)}" if arguments.rst else f"  {text}")


def plain(inst):
    return inst.getName().replace("\\", "")


def unit_of(name):
    match = re.match(r"g_table\[(\d+)\]\.u_table\.|(u_(history|train|cdc|ahb|counters|select|chooser|checkpoint))\.",
                     name)
    return match and (match.group(2) or f"table {int(match.group(1)) + 1}")


def box_um(box):
    return box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu


def centre(box):
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


# DATABASES
if not (build / "floorplan.json").is_file():
    fail(f"{build / 'floorplan.json'} is missing")
floorplan = json.loads((build / "floorplan.json").read_text())
if any(name not in floorplan for name in ("corner_x", "corner_y", "column_left", "halo", "channel")):
    fail(f"{build / 'floorplan.json'} lacks the notch corner, halo or channel")
corner_x, corner_y, column_left, halo = (floorplan[name] for name in ("corner_x", "corner_y", "column_left", "halo"))
if compact and floorplan.get("style") != "row":
    fail(f"{build} is no compact outline (floorplan style {floorplan.get('style')})")
final = load("6_final.odb")
routed = load("5_1_global_route.odb")
dbu = final.getDbUnitsPerMicron()
if box_um(final.getDieArea()) != box_um(routed.getDieArea()):
    fail("the global-route and final databases have different dies")
clocked = {master.getName() for library in final.getDb().getLibs() for master in library.getMasters()
           if any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms())}

# CHANNELS
# A bank pair is two macros of one owner at the same height, and its channel is the gap between them.
macros = [inst for inst in final.getInsts() if inst.getMaster().isBlock()]
macro_rows = collections.defaultdict(list)
for inst in macros:
    owner = unit_of(plain(inst)) or fail(f"macro {plain(inst)} belongs to no unit")
    macro_rows[(owner, inst.getBBox().yMin())].append(box_um(inst.getBBox()))
pairs, lone = collections.defaultdict(list), []
for (owner, lower), boxes in sorted(macro_rows.items()):
    if len(boxes) == 2:
        pairs[owner].append(sorted(boxes))
    else:
        lone.append(f"{owner.replace('u_', '')} macro at y = {lower / dbu:.2f} um")
regions, channels = {}, []
for owner, owner_pairs in pairs.items():
    for number, (left, right) in enumerate(owner_pairs):
        if abs(right[0] - left[2] - floorplan["channel"]) > 0.06:
            fail(f"the {owner} pair at y = {left[1]:.2f} um is {right[0] - left[2]:.2f} um apart")
        place = ["lower ", "upper "][number] if len(owner_pairs) == 2 else ""
        key = owner.replace("table ", "T").replace("u_", "") + ("LU"[number] if place else "")
        regions[key] = f"{owner.replace('u_', '')} {place}pair channel"
        channels.append((key, left[2], min(left[1], right[1]), right[0], max(left[3], right[3])))
south_top = max(box_um(inst.getBBox())[3] for inst in macros if box_um(inst.getBBox())[0] >= corner_x)
east_edge = max(box_um(inst.getBBox())[2] for inst in macros)
regions.update({"column": "west-arm fetch column", "corner": "corner square", "notch": "strip under the notch edge",
                "east": "east scan strip", "west": "west arm, other rows", "south": "south arm, other rows"})

# COMPACT REGIONS
# The regions of the floorplan check: rows from the west arm's lower edge up are the west arm, or the strip
# under the notch edge east of the notch corner, rows under the tables' halos are the value strip, and rows
# east of the last halo the scan strip. The full-width rows at the foot of the west arm are cut at the corner,
# as the check does with the cells on them.
if compact:
    arm_low = floorplan["west_range"][0]
    tables_low = min(box_um(inst.getBBox())[1] for inst in macros) - halo
    tables_east = east_edge + halo
    regions = {"west": "west arm", "notch": "strip under the notch edge", "value": "value strip under the tables",
               **{channel[0]: regions[channel[0]] for channel in channels}, "scan": "east scan strip",
               "south": "south arm, other rows"}


# A channel row lies wholly between its pair's halos. Rows in the gap between a table's two pairs go to the
# nearer pair.
def region_at(x0, y0, x1, y1):
    middle = (y0 + y1) / 2
    near = [(max(0, bottom - middle, middle - top), key) for key, left, bottom, right, top in channels
            if left <= x0 and x1 <= right and bottom - 2 * halo <= middle <= top + 2 * halo]
    if near:
        return min(near)[1]
    if compact:
        if middle >= arm_low - 1e-3:
            return "west" if (x0 + x1) / 2 < corner_x else "notch"
        return "value" if middle <= tables_low + 1e-3 else "scan" if (x0 + x1) / 2 >= tables_east - 1e-3 else "south"
    if (x0 + x1) / 2 < corner_x:
        return "corner" if middle < corner_y else "column" if (x0 + x1) / 2 >= column_left else "west"
    return "notch" if middle >= south_top else "east" if (x0 + x1) / 2 >= east_edge else "south"


# ROW PIECES
channel_keys = {channel[0] for channel in channels}
pieces, row_area, total_rows, foot_area = collections.defaultdict(list), collections.Counter(), 0.0, 0.0
for row in final.getRows():
    x0, y0, x1, y1 = box_um(row.getBBox())
    total_rows += (x1 - x0) * (y1 - y0)
    whole = region_at(x0, y0, x1, y1)
    cuts = [cut for cut in ((corner_x,) if compact else (column_left, corner_x, east_edge)) if x0 < cut < x1]
    cuts = [] if whole in channel_keys else cuts
    for left, right in zip([x0] + cuts, cuts + [x1]):
        key = whole if whole in channel_keys else region_at(left, y0, right, y1)
        pieces[row.getBBox().yMin()].append((left, right, key, y1))
        row_area[key] += (right - left) * (y1 - y0)
        foot_area += (right - left) * (y1 - y0) if compact and cuts and key == "west" else 0
if abs(sum(row_area.values()) - total_rows) > 1e-3:
    fail(f"row pieces cover {sum(row_area.values()):.3f} um2 of {total_rows:.3f} um2 of rows")
keys = [key for key in regions if row_area[key] > 0]
if (compact and any(not row_area[key] for key in ("west", "notch", "value"))) or not channel_keys & set(keys):
    fail("the west arm, the strip under the notch edge, the value strip or the channels have no rows")
group_of = {key: "channels" if compact and key in channel_keys else key for key in keys}
groups = list(dict.fromkeys(group_of.values()))

# CELL CLASSES
CLASSES = [
    ("spare cells", r"spare_\d+_"),
    ("clock tree", r"clkbuf_|clkload\d|clock_(leg|tap)_|(branch|tap)_delay_buffer\d|macro_clock_buffer\d"
                   r"|(clk_core|hclk)_port_buffer\d"),
    ("hold buffers", r"hold\d+$"),
    ("repair buffers", r"(place|wire|load_slew|rebuffer|split)\d+$"),
    ("port buffers", r"(input|output)\d+$"),
]
# The compact tree adds delay buffers after moved register clock gates, and its repair clones buffers.
if compact:
    CLASSES[1] = ("clock tree", CLASSES[1][1] + r"|gate_delay_buffer\d")
    CLASSES[3] = ("repair buffers", r"(place|wire|load_slew|rebuffer|split|clone)\d+$")
cells, kind_of = [], {}
physical, masters = collections.defaultdict(collections.Counter), collections.defaultdict(set)
for inst in final.getInsts():
    master, name, box = inst.getMaster(), plain(inst), inst.getBBox()
    if master.isBlock():
        continue
    middle = (box.xMin() + box.xMax()) / 2 / dbu
    key = next((key for left, right, key, top in pieces[box.yMin()] if left <= middle < right), None)
    area = master.getArea() / dbu**2
    if key is None or not inst.isPlaced():
        fail(f"{name} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) is not placed on a row")
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getType().startswith("ENDCAP"):
        kind = "tap" if master.getType() != "CORE_SPACER" else "decap" if "DECAP" in master.getName() else "filler"
        physical[key][kind] += area
        continue
    kind = next((label for label, pattern in CLASSES if re.match(pattern, name)), None) or unit_of(name)
    if kind is None and not re.match(r"_\d+_$", name):
        kind = "top level" if master.getName() in clocked else fail(f"{name} ({master.getName()}) has no unit or class")
    kind_of[inst.getId()] = kind
    masters[kind].add(master.getName().split("_")[0])
    cells.append((inst, key, area))
standard_area = sum(area for inst, key, area in cells)
for label, pattern in CLASSES:
    if label not in masters:
        fail(f"no cell matches the {label} pattern {pattern}")

# CONNECTIVITY
# Scan and clock pins are left out, since the chain and the tree are no functional path.
nodes = {inst.getId(): inst for inst in final.getInsts() if inst.getMaster().isBlock() or inst.getId() in kind_of}


def neighbours_of(net, direction):
    terms = [term for term in net.getITerms() if term.getInst().getId() in nodes] if net else []
    if direction == "backward":
        return [term.getInst().getId() for term in terms if term.getIoType() == "OUTPUT"]
    return [term.getInst().getId() for term in terms if term.getIoType() == "INPUT" and
            term.getSigType() != "CLOCK" and term.getMTerm().getName() not in ("SI", "SE")]


graphs = {"forward": collections.defaultdict(list), "backward": collections.defaultdict(list)}
for net in final.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        for source in neighbours_of(net, "backward"):
            graphs["forward"][source].extend(neighbours_of(net, "forward"))
        for target in neighbours_of(net, "forward"):
            graphs["backward"][target].extend(neighbours_of(net, "backward"))


def cone(start, direction, bits, memo):
    stack, open_nodes, graph = [start], set(), graphs[direction]
    while stack:
        node = stack[-1]
        if node in memo:
            stack.pop()
        elif node not in open_nodes:
            open_nodes.add(node)
            stack.extend(other for other in graph[node] if other not in bits and other not in memo
                         and other not in open_nodes)
        else:
            memo[node] = 0
            for other in graph[node]:
                memo[node] |= bits.get(other, 0) or memo.get(other, 0)
            stack.pop()
    return memo[start]


# ANONYMOUS GATES
# A gate takes the unit with most registers and macros in its forward cone, or else in its drivers' cone.
owned = [node for node in nodes if node not in kind_of or kind_of[node] and
         (kind_of[node] == "top level" or kind_of[node].startswith(("u_", "table ")))]
owner_bits = {node: 1 << number for number, node in enumerate(owned)}
unit_masks = collections.Counter()
for node in owned:
    unit_masks[kind_of.get(node) or unit_of(plain(nodes[node]))] |= owner_bits[node]
method, tie_sets, memos = collections.Counter(), collections.Counter(), {"forward": {}, "backward": {}}
for node in [inst.getId() for inst, key, area in cells if kind_of[inst.getId()] is None]:
    leaders, decided = sorted(unit_masks), None
    for direction in ("forward", "backward"):
        endpoints = cone(node, direction, owner_bits, memos[direction])
        count = {unit: (endpoints & unit_masks[unit]).bit_count() for unit in leaders}
        if any(count.values()) and len(leaders) > 1:
            leaders = [unit for unit in leaders if count[unit] == max(count.values())]
            decided = decided or direction
    method[decided or "none"] += 1
    tie_sets[", ".join(leaders)] += bool(decided) and len(leaders) > 1
    kind_of[node] = leaders if decided else ["top level"]

# 1. REGIONS
cell_count, cell_area = collections.Counter(), collections.Counter()
for inst, key, area in cells:
    cell_count[key] += 1
    cell_area[key] += area
if compact:
    for figure in (row_area, cell_count, cell_area):
        figure["channels"] = sum(figure[key] for key in channel_keys)
    physical["channels"] = collections.Counter({kind: sum(physical[key][kind] for key in channel_keys)
                                                for kind in ("filler", "decap", "tap")})
    regions["channels"] = f"{len(channel_keys)} channels"
table("Regions and channels of the 6_final.odb layout",
      ["Key", "Region", "Rows um2", "Cells", "Cell um2", "Density", "Fill um2", "Decap um2", "Tap and endcap um2"],
      [[key, regions[key], f"{row_area[key]:.1f}", cell_count[key], f"{cell_area[key]:.1f}",
        f"{100 * cell_area[key] / row_area[key]:.1f}%", f"{physical[key]['filler']:.1f}",
        f"{physical[key]['decap']:.1f}", f"{physical[key]['tap']:.1f}"] for key in keys + ["channels"] * compact]
      + [["all", "", f"{total_rows:.1f}", len(cells), f"{standard_area:.1f}",
          f"{100 * standard_area / total_rows:.1f}%", "", "", ""]])
if compact:
    note(f"Table k is g_table[k-1]. Notch corner ({corner_x:.2f}, {corner_y:.2f}) um, west arm and notch strip from "
         f"y = {arm_low:.2f} um, value strip up to y = {tables_low:.2f} um, scan strip right of x = "
         f"{tables_east:.2f} um. The floorplan check gives the rows at the foot of the west arm whole to the notch "
         f"strip ({foot_area:.1f} um2 here, west of the corner).")
    note(f"No channel: {', '.join(lone) or 'none'}. No rows: "
         f"{', '.join(regions[key] for key in ('scan', 'south') if not row_area[key]) or 'none'}.")
else:
    note(f"Table k is g_table[k-1]. Notch corner ({corner_x:.2f}, {corner_y:.2f}) um, fetch column from x = "
         f"{column_left:.2f} um, notch strip above y = {south_top:.2f} um, east strip right of x = {east_edge:.2f} um.")
    note(f"No channel: {', '.join(lone) or 'none'}. No rows: "
         f"{', '.join(regions[key] for key in ('column', 'corner', 'notch', 'east') if not row_area[key]) or 'none'}.")

# 2. UNITS
area_of, count_of = collections.defaultdict(collections.Counter), collections.defaultdict(collections.Counter)
for inst, key, area in cells:
    kind = kind_of[inst.getId()]
    for unit in kind if isinstance(kind, list) else [kind]:
        area_of[unit][group_of[key]] += area / len(kind) if isinstance(kind, list) else area
        count_of[unit][group_of[key]] += 1 / len(kind) if isinstance(kind, list) else 1
units = ["top level"] + sorted(unit for unit in area_of if unit.startswith("u_")) + \
    sorted((unit for unit in area_of if unit.startswith("table ")), key=lambda unit: int(unit[6:])) + \
    [label for label, pattern in CLASSES]
modules = {f"u_{name}" for name in ("history", "train", "cdc", "ahb", "counters", "select", "chooser", "checkpoint")}
if set(area_of) - set(units) or modules - set(units):
    fail(f"units outside the table {sorted(set(area_of) - set(units))}, units without cells {modules - set(units)}")
columns = [key for key in groups if any(area_of[unit][key] for unit in units)]
sums = [sum(area_of[unit][key] for unit in units) for key in columns]
table("Standard-cell area per unit and region, um2", ["Unit"] + columns + ["Total"],
      [[unit] + [f"{area_of[unit][key]:.1f}" if area_of[unit][key] else "" for key in columns]
       + [f"{sum(area_of[unit].values()):.1f}"] for unit in units]
      + [["total"] + [f"{value:.1f}" for value in sums] + [f"{sum(sums):.1f}"]])
totals = [sum(cell_area[key] for key in keys), sum(sums), sum(sum(area_of[unit].values()) for unit in units)]
if max(abs(total - standard_area) for total in totals) > 1e-3:
    fail(f"regions and units add up to {totals} um2 against {standard_area:.3f} um2 of standard cells")
for label, pattern in CLASSES:
    note(f"{label}: names matching {pattern}, masters {', '.join(sorted(masters[label]))}.")
note("Registers, clock gates and macros: the module path in the name (g_table[k].u_table., u_history. and so on). "
     "Named registers without a prefix are the top level.")
note(f"Anonymous gates (_<n>_): {method['forward']} by the unit of most registers and macros in the forward cone, "
     f"{method['backward']} by the drivers' cone, {method['none']} with neither to the top level. Ties in the forward "
     f"cone go to the drivers' cone, and {sum(tie_sets.values())} gates tied in both are shared equally, most often "
     f"among {tie_sets.most_common(1)[0][0] if tie_sets else 'none'} "
     f"({tie_sets.most_common(1)[0][1] if tie_sets else 0} gates).")
if compact:
    table("Standard cells per unit and region, count", ["Unit"] + columns + ["Total"],
          [[unit] + [f"{count_of[unit][key]:.0f}" if count_of[unit][key] else "" for key in columns]
           + [f"{sum(count_of[unit].values()):.0f}"] for unit in units]
          + [["total"] + [f"{cell_count[key]:.0f}" for key in columns] + [f"{len(cells)}"]])
    note("A gate shared among units counts in equal parts, so a unit's count is rounded.")
    west_logic = ("u_history", "u_checkpoint", "u_train", "u_counters", "u_ahb", "u_cdc")
    note(f"West arm logic outside the tables (history, checkpoint logic, training, counters, AHB-Lite and crossings): "
         f"{sum(area_of[unit]['west'] for unit in west_logic):.1f} um2 of {cell_area['west']:.1f} um2. Value strip: "
         f"{cell_area['value']:.1f} um2 in {cell_count['value']} cells, of which the history's "
         f"{area_of['u_history']['value']:.1f} um2 and hold buffers {area_of['hold buffers']['value']:.1f} um2.")

# HOLD BUFFERS ON THE VALUE INPUTS
# Each value and flush port is followed through buffers to the gates and registers that it feeds, and the hold
# buffers on the way belong to the port.
if compact:
    place_of = {inst.getId(): (key, area) for inst, key, area in cells}
    held, port_count, buffered = collections.defaultdict(set), collections.Counter(), collections.Counter()
    unbuffered = []
    for bterm in final.getBTerms():
        group = next((group for group in ("value", "flush") if bterm.getName().startswith(f"{group}_")), None)
        if group is None:
            continue
        stack, chain = [bterm.getNet()], set()
        while stack:
            for term in stack.pop().getITerms():
                inst = term.getInst()
                if term.getIoType() == "INPUT" and inst.getId() not in chain and \
                        re.match(r"(BUF|HB)", inst.getMaster().getName()):
                    chain.add(inst.getId())
                    stack.extend(out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet())
        hold = {node for node in chain if kind_of.get(node) == "hold buffers"}
        held[group] |= hold
        port_count[group] += 1
        buffered[group] += bool(hold)
        unbuffered += [] if hold else [bterm.getName()]
    held["other"] = {inst.getId() for inst, key, area in cells if kind_of[inst.getId()] == "hold buffers"} \
        - held["value"] - held["flush"]
    if not held["value"]:
        fail("no hold buffer was found on a value input")
    hold_rows = []
    for group, label in (("value", "value inputs"), ("flush", "flush inputs"), ("other", "other paths")):
        where = collections.Counter()
        for node in held[group]:
            where[place_of[node][0]] += place_of[node][1]
        spread = collections.Counter(group_of[place_of[node][0]] for node in held[group])
        hold_rows.append([label, port_count[group] or "", buffered[group] if port_count[group] else "",
                          len(held[group]), f"{sum(where.values()):.1f}", spread["value"],
                          f"{where['value']:.1f}", ", ".join(f"{regions[key]} {count}" for key, count in
                                                             sorted(spread.items()) if key != "value") or "none"])
    all_held = set().union(*held.values())
    table("Hold buffers on the value and flush inputs",
          ["Paths", "Ports", "Ports buffered", "Buffers", "um2", "In value strip", "Value strip um2", "Elsewhere"],
          hold_rows + [["all", "", "", len(all_held), f"{sum(place_of[node][1] for node in all_held):.1f}",
                        sum(place_of[node][0] == "value" for node in all_held), "", ""]])
    note(f"Hold buffers are {100 * sum(place_of[node][1] for node in all_held) / standard_area:.2f}% of the "
         f"standard-cell area. A port's buffers are those on its nets up to the first gate or register. Ports "
         f"without a hold buffer: {', '.join(unbuffered) or 'none'}.")

# 3. ROUTING DEMAND
# Lengths run along each layer's direction, for a guide between the centres of its end gcells. Each gcell's
# length and tracks are shared among regions by the area of their rows in it.
grid = routed.getGCellGrid() or fail("5_1_global_route.odb has no gcell grid")
bounds = {"x": list(grid.getGridX()) + [routed.getDieArea().xMax()],
          "y": list(grid.getGridY()) + [routed.getDieArea().yMax()]}
centres = {axis: [(low + high) / 2 for low, high in zip(lines, lines[1:])] for axis, lines in bounds.items()}


def span(layer, box, snap):
    along, across = ("x", "y") if layer.getDirection() == "HORIZONTAL" else ("y", "x")
    low, high = (box.xMin(), box.xMax()) if along == "x" else (box.yMin(), box.yMax())
    side = (box.yMin(), box.yMax()) if along == "x" else (box.xMin(), box.xMax())
    if snap:
        low = centres[along][bisect.bisect_right(bounds[along], low) - 1]
        high = centres[along][bisect.bisect_right(bounds[along], high - 1) - 1]
    wide = bisect.bisect_left(bounds[across], side[1]) > bisect.bisect_right(bounds[across], side[0])
    return layer.getName(), along, low, high, sum(side) / 2, wide


spans = [span(guide.getLayer(), guide.getBox(), True) for net in routed.getNets() for guide in net.getGuides()]
source = "global-route guides of 5_1_global_route.odb"
if not spans:
    source = "ROUTED WIRE of 6_final.odb, since 5_1_global_route.odb holds no global-route guides"
    for net in final.getNets():
        if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None:
            paths, path, shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
            paths.begin(net.getWire())
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    if not shape.shape.isVia():
                        spans.append(span(shape.shape.getTechLayer(), shape.shape, False))
demand = collections.Counter()
for name, along, low, high, middle, wide in spans:
    across = "y" if along == "x" else "x"
    line = min(bisect.bisect_right(bounds[across], middle) - 1, len(centres[across]) - 1)
    step = bisect.bisect_right(bounds[along], low) - 1
    while step < len(centres[along]) and bounds[along][step] < high:
        length = max(min(high, bounds[along][step + 1]) - max(low, bounds[along][step]), 0) / dbu
        demand[(name, step, line) if along == "x" else (name, line, step)] += length
        step += 1
fractions = collections.defaultdict(collections.Counter)
for y0, row_pieces in pieces.items():
    for left, right, key, top in row_pieces:
        x0, x1, y1 = left * dbu, right * dbu, top * dbu
        for column in range(bisect.bisect_right(bounds["x"], x0) - 1, bisect.bisect_left(bounds["x"], x1)):
            for line in range(bisect.bisect_right(bounds["y"], y0) - 1, bisect.bisect_left(bounds["y"], y1)):
                (west, east), (south, north) = bounds["x"][column:column + 2], bounds["y"][line:line + 2]
                overlap = max(min(x1, east) - max(x0, west), 0) * max(min(y1, north) - max(y0, south), 0)
                fractions[(column, line)][key] += overlap / (east - west) / (north - south)
layers = [layer for layer in routed.getTech().getLayers() if layer.getType() == "ROUTING"
          and any(name == layer.getName() and length for (name, column, line), length in demand.items())]
names = [layer.getName() for layer in layers]
used, capacity, occupied = (collections.defaultdict(collections.Counter) for number in range(3))
for (column, line), shares in fractions.items():
    for layer in layers:
        axis, index = ("x", column) if layer.getDirection() == "HORIZONTAL" else ("y", line)
        length = (bounds[axis][index + 1] - bounds[axis][index]) / dbu
        for key, fraction in shares.items():
            capacity[key][layer.getName()] += grid.getCapacity(layer, column, line) * length * fraction
            occupied[key][layer.getName()] += grid.getUsage(layer, column, line) * length * fraction
            used[key][layer.getName()] += demand[(layer.getName(), column, line)] * fraction
for group, members in (("channels", channel_keys), ("all", keys)):
    for name, figure in ((name, figure) for name in names for figure in (used, capacity, occupied)):
        figure[group][name] = sum(figure[key][name] for key in members)
if not all(capacity["all"][name] for name in names):
    fail("the gcell grid holds no track capacity on some layer")
table(f"Routing demand per region from the {source}, um and share of the tracks", ["Key"] + names,
      [[key] + [f"{used[key][name]:.0f} ({100 * used[key][name] / capacity[key][name]:.0f}%)" if capacity[key][name]
                else f"{used[key][name]:.0f} (no tracks)" for name in names] for key in keys + ["channels", "all"]])
note(f"Tracks are the gcell grid's full track count, before obstructions. {len(spans)} segments, of which "
     f"{sum(span[5] for span in spans)} cross a gcell edge sideways and count in the gcell of their centre line.")
table("Global router's own usage per region, share of the tracks", ["Key"] + names,
      [[key] + [f"{100 * occupied[key][name] / capacity[key][name]:.0f}%" if capacity[key][name] else "-"
                for name in names] for key in keys + ["channels", "all"]])
note("This usage also counts the tracks that the flow's layer adjustment reserves and those blocked by macros, pins "
     "and power straps, also where a gcell at a channel's edge reaches into a macro.")

# TIMING
# Setup at SS on the final database with the extracted parasitics and the functional constraints. The
# constraints come after the parasitics, so that the port budgets count from the mean clock arrival with
# its wires, as sign-off takes it.
if compact:
    for name in arguments.libs.split() + [arguments.sdc, arguments.spef]:
        if not Path(name).is_file():
            fail(f"{name or 'a library, the SDC or the SPEF'} is missing")
    tech = Tech()
    for name in arguments.libs.split():
        tech.readLiberty(name)
    timer = Design(tech)
    timer.readDb(str(build / "6_final.odb"))
    answer = timer.evalTclString(f"""
      if {{[catch {{
        set ::clock_tree_built 1
        source $::env(PLATFORM_DIR)/setRC.tcl
        read_spef {{{arguments.spef}}}
        read_sdc {{{arguments.sdc}}}
      }} message]}} {{ return "error $message" }}
      format "%.1f %.1f" [get_property [get_clocks clk_core] period] \\
        [sta::time_sta_ui [sta::worst_slack_cmd max]]""")
    if not re.fullmatch(r"[-\d.]+ [-\d.]+", answer):
        fail(f"timing setup: {answer}")
    period, worst_setup = (float(word) for word in answer.split())
    timer.evalTclString("""
      proc every {command names} {
        if {![llength $names]} { return {} }
        set objects [$command -quiet $names]
        if {[llength $objects] != [llength $names]} { error "$command finds [llength $objects] of [llength $names]" }
        return $objects
      }
      proc step_slack {cells ports pins to_cells to_pins} {
        set options [list -path_delay max -group_path_count 1 \\
          -from [concat [every get_cells $cells] [every get_ports $ports]] \\
          -to [concat [every get_cells $to_cells] [every get_pins $to_pins]]]
        if {[llength $pins]} { lappend options -through [every get_pins $pins] }
        set worst {}
        foreach path [find_timing_paths {*}$options] {
          set slack [sta::time_sta_ui [$path slack]]
          if {$worst eq {} || $slack < $worst} { set worst $slack }
        }
        if {$worst eq {}} { error "no path" }
        return [format %.1f $worst]
      }""")


# A launch from a macro is its instance through the step's output pins.
def step_slack(found):
    launch, capture = {item[4] for item in found}, {item[5] for item in found}
    through = sorted(name for kind, name in launch if kind == "pin")
    macros_of = sorted({name.rsplit("/", 1)[0] for name in through})
    lists = [sorted(name for kind, name in launch if kind == "cell") + macros_of,
             sorted(name for kind, name in launch if kind == "port"), through,
             sorted(name for kind, name in capture if kind == "cell"),
             sorted(name for kind, name in capture if kind == "pin")]
    words = " ".join("{" + " ".join(f"{{{name}}}" for name in names) + "}" for names in lists)
    answer = timer.evalTclString(f"if {{[catch {{step_slack {words}}} result]}} {{return \"error $result\"}}; "
                                 f"return $result")
    if not re.fullmatch(r"-?[\d.]+", answer):
        fail(f"no setup slack for a step: {answer}")
    return answer


# 4. PIPELINE STEPS
# A step is traced through combinational cells to the first register or macro pin, and measured between
# register centres and macro pin centres.
registers = [node for node in nodes if nodes[node].getMaster().getName() in clocked]
register_bits = {node: 1 << number for number, node in enumerate(registers)}
step_memos, step_rows = {"forward": {}, "backward": {}}, []
matched, others = collections.defaultdict(set), collections.defaultdict(lambda: collections.defaultdict(set))
HISTORY, FETCH, SELECT, UPDATE = r"u_history\.history\[", r"lookup_", r"u_select\.", r"u_train\.[^.]*update"
HIT, TABLE = r"g_table\[{k}\]\.u_table\.(hit|counter|useful)\[", r"g_table\[{k}\]\.u_table\."


def short(node):
    return plain(nodes[node]).split("$")[0]


def ends(starts, direction, patterns, step, number):
    found = collections.defaultdict(list)
    for place, label, neighbours, start in starts:
        value = 0
        for other in neighbours:
            value |= register_bits.get(other) or cone(other, direction, register_bits, step_memos[direction])
        for node in (registers[bit] for bit in range(value.bit_length()) if value >> bit & 1):
            pattern = next((pattern for pattern in patterns if re.match(pattern, short(node))), None)
            if pattern is None:
                others[step][re.sub(r"\[\d+\]", "[]", short(node))].add(node)
                continue
            matched[(step, pattern.replace(f"[{number - 1}\\]", "[k\\]"))].add(node)
            there = centre(nodes[node].getBBox())
            length = abs(place[0] - there[0]) + abs(place[1] - there[1])
            register = ("cell", plain(nodes[node]))
            found[pattern].append((length, short(node), label, node, register, start) if direction == "backward"
                                  else (length, label, short(node), node, start, register))
    return found


def measure(unit, label, pattern, found):
    if not found:
        fail(f"{unit}: no register matches {pattern} in step {label}")
    length, source, target, node = max(found)[:4]
    step_rows.append([unit, label, len(found), f"{statistics.median(item[0] for item in found):.1f}",
                      f"{length:.1f}"] + ([step_slack(found)] if compact else []) + [f"{source} to {target}"])


def register_starts(chosen, direction):
    return [(centre(nodes[node].getBBox()), short(node), graphs[direction][node], ("cell", plain(nodes[node])))
            for node in sorted(chosen)]


for number in sorted(int(unit[6:]) for unit in units if unit.startswith("table ")):
    hit, own = HIT.format(k=number - 1), TABLE.format(k=number - 1)
    pins = collections.defaultdict(list)
    for inst in (inst for inst in macros if unit_of(plain(inst)) == f"table {number}"):
        for iterm in inst.getITerms():
            label = f"{short(inst.getId()).split('.u_sram')[0]}/{iterm.getMTerm().getName()}"
            pins[re.sub(r"\[\d+\]", "", iterm.getMTerm().getName())].append((centre(iterm.getBBox()), label, iterm))
    unit = f"table {number}"
    directions = {"raddr_in": "backward", "rdata_out": "forward", "wdata_in": "backward", "wmask_in": "backward"}
    starts = {pin: [(place, label, neighbours_of(iterm.getNet(), direction),
                     ("pin", f"{plain(iterm.getInst())}/{iterm.getMTerm().getName()}"))
                    for place, label, iterm in pins[pin]] for pin, direction in directions.items()}
    found = ends(starts["raddr_in"], "backward", [HISTORY, FETCH], "a", number)
    measure(unit, "(a) history to read address", HISTORY, found[HISTORY])
    measure(unit, "(a) fetch capture to read address", FETCH, found[FETCH])
    hits = ends(starts["rdata_out"], "forward", [hit], "b", number)[hit]
    measure(unit, "(b) read data to hit registers", hit, hits)
    found = ends(register_starts({item[3] for item in hits}, "forward"), "forward", [SELECT], "c", number)
    measure(unit, "(c) hit registers to select", SELECT, found[SELECT])
    found = ends(starts["wdata_in"] + starts["wmask_in"], "backward", [UPDATE, own], "d", number)
    writes = found[own]
    if writes:
        measure(unit, "(d) table write registers to write pins", own, writes)
        found = ends(register_starts({item[3] for item in writes}, "backward"), "backward", [UPDATE], "d", number)
    measure(unit, "(d) update to table write registers" if writes else
            "(d) update to write data and mask, no table write registers", UPDATE, found[UPDATE])

# VALUE FEED AND FOLD
# The value pins reach the capture registers and their clock gates, and the fold takes the operand registers
# and their valid bits into the six new bits of the history register.
if compact:
    OPERAND, VALID = r"u_history\.g_(load|compare)\[\d\]\.value", r"u_history\.(load|compare)_valid\["
    value_ports = [bterm for bterm in final.getBTerms() if bterm.getName().startswith("value_")]
    found = ends([(centre(bterm.getBPins()[0].getBBox()), bterm.getName(), neighbours_of(bterm.getNet(), "forward"),
                   ("port", bterm.getName())) for bterm in value_ports if bterm.getBPins()],
                 "forward", [r"u_history\."], "e", 0)
    measure("history", "(e) value pins to capture registers", r"u_history\.", found[r"u_history\."])
    for pattern, label in ((OPERAND, "(f) operand registers to history"), (VALID, "(f) valid bits to history")):
        found = ends(register_starts({node for node in registers if re.match(pattern, short(node))}, "forward"),
                     "forward", [HISTORY], "f", 0)
        measure("history", label, HISTORY, found[HISTORY])
table("Pipeline steps, Manhattan um between register centres and macro pin centres"
      + ", and setup slack at SS of the step's worst path" * compact,
      ["Table", "Step", "Pairs", "Median", "Farthest"] + ["Slack SS ps"] * compact + ["Farthest pair"], step_rows)
table("Register name patterns of the steps, k = table - 1", ["Step", "Pattern", "Registers"],
      [[step, pattern, len(found)] for (step, pattern), found in sorted(matched.items())])
for step, seen in sorted(others.items()):
    note(f"Other registers reached in step ({step}): " +
         ", ".join(f"{name} ({len(found)})" for name, found in sorted(seen.items())) + ".")
if compact:
    note(f"Slack is that of the worst setup path from the step's launch registers, macros or ports to its capture "
         f"registers or macro pins, with clk_core at {period:.0f} ps. The worst setup slack of the whole design is "
         f"{worst_setup:.1f} ps.")

# 5. REGIONS OF THE COMPACT OUTLINE
if compact:
    def busiest(key):
        name = max(names, key=lambda name: occupied[key][name] / capacity[key][name] if capacity[key][name] else 0)
        return f"{name} {100 * occupied[key][name] / capacity[key][name]:.0f}%"

    shares = [100 * cell_area[key] / row_area[key] for key in channel_keys]
    table("Regions of the compact outline",
          ["Region", "Rows um2", "Cells um2", "Density", "Router's usage, worst layer"],
          [[regions[key], f"{row_area[key]:,.0f}", f"{cell_area[key]:,.1f}",
            f"{100 * cell_area[key] / row_area[key]:.0f}%" + (f", pairs {min(shares):.0f} to {max(shares):.0f}%"
                                                             if key == "channels" else ""), busiest(key)]
           for key in ("west", "notch", "value", "channels", "scan", "south") if row_area[key]]
          + [["whole L", f"{total_rows:,.0f}", f"{standard_area:,.1f}", f"{100 * standard_area / total_rows:.0f}%",
              busiest("all")]])
