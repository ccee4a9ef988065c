import argparse
import hashlib
import json
import math
import re
import sys
from pathlib import Path

import odb

BLOCKS_PER_DIE = 64
RAIL_ITEM = re.compile(r"(\S+) % \(at most \S+\), (\S+) mV at ")
NOT_IN_SIGNOFF = "not in the sign-off folder"


def fail(message):
    print(f"COMPARE ERROR: {message}")
    sys.exit(1)


def configuration(text):
    name, equals, paths = text.partition("=")
    build, colon, signoff = paths.partition(":")
    if not (name and equals and build and colon and signoff):
        raise argparse.ArgumentTypeError(f"{text!r} is not NAME=BUILD_DIR:SIGNOFF_DIR")
    return name, Path(build), Path(signoff)


parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, type=configuration, metavar="NAME=BUILD_DIR:SIGNOFF_DIR")
parser.add_argument("--new", required=True, type=configuration, metavar="NAME=BUILD_DIR:SIGNOFF_DIR")
parser.add_argument("--rst", action="store_true", help="print the table as reStructuredText")
arguments = parser.parse_args()


def read_json(path):
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not parsed: {error}")


def number(table, key, path):
    value = table.get(key)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(f"{path} gives no number for {key} (got {value!r})")
    return float(value)


# FLOORPLAN
def floorplan(build):
    path = build / "floorplan.json"
    plan = read_json(path)
    figures = {key: number(plan, key, path) for key in ("width", "height", "outline_area", "box_area", "utilization")}
    if abs(figures["width"] * figures["height"] - figures["box_area"]) > 0.01:
        fail(f"{path}: box_area {figures['box_area']:.3f} is not width times height")
    return figures


# DATABASE
def load(build):
    path = build / "6_final.odb"
    if not path.is_file():
        fail(f"{path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    if database.getChip() is None:
        fail(f"{path} holds no design")
    return database.getChip().getBlock()


# The L's area is taken from the die as scripts/cell_report.py takes it, so that utilization agrees with it.
def outline_area(block, path):
    dbu = block.getDbUnitsPerMicron()
    points = [(point.getX() / dbu, point.getY() / dbu) for point in block.getDieAreaPolygon().getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    area = abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2
    if len(points) == 6:
        return area
    if len(points) != 4:
        fail(f"{path} has a die of {len(points)} corners, neither an L nor a rectangle")
    die = block.getDieArea()
    notches = [blockage.getBBox() for blockage in block.getBlockages()
               if blockage.getBBox().xMax() == die.xMax() and blockage.getBBox().yMax() == die.yMax()]
    if not notches:
        fail(f"{path} has a rectangular die and no blockage over the notch")
    notch = max(notches, key=lambda box: box.getDX() * box.getDY())
    return area - notch.getDX() * notch.getDY() / dbu**2


# Cells are sorted by the rules of scripts/cell_report.py.
def cells(block, path):
    dbu = block.getDbUnitsPerMicron()
    area = {"standard": 0.0, "spare": 0.0, "macro": 0.0}
    count = {"standard": 0, "spare": 0, "macro": 0}
    hold_area = 0.0
    slvt_count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        master_type = master.getType()
        if master.isBlock():
            kind = "macro"
        elif inst.getName().startswith("spare_"):
            kind = "spare"
        elif master_type in ("CORE_SPACER", "CORE_WELLTAP") or master_type.startswith("ENDCAP"):
            continue
        elif master_type.startswith("CORE"):
            kind = "standard"
        else:
            fail(f"{path}: {inst.getName()} is a {master.getName()} of type {master_type}")
        cell_area = master.getArea() / dbu**2
        area[kind] += cell_area
        count[kind] += 1
        if kind != "standard":
            continue
        if re.match(r"hold\d+$", inst.getName()) or master.getName().startswith("HB"):
            hold_area += cell_area
        if master.getName().endswith("_SL"):
            slvt_count += 1
    if count["standard"] == 0:
        fail(f"{path} holds no standard cells")
    return area, count, hold_area, slvt_count


# The length of a routed path is that of its centre line, as in the DEF.
def wire_lengths(block, path):
    decoder_type = odb.dbWireDecoder
    starts = (decoder_type.PATH, decoder_type.JUNCTION, decoder_type.SHORT, decoder_type.VWIRE)
    vias = (decoder_type.VIA, decoder_type.TECH_VIA)
    skipped = (decoder_type.RECT, decoder_type.ITERM, decoder_type.BTERM, decoder_type.RULE)
    lengths = {layer.getName(): 0 for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        layer = None
        last = None
        while True:
            opcode = decoder.next()
            if opcode == decoder_type.END_DECODE:
                break
            if opcode in starts:
                layer = decoder.getLayer().getName()
                last = None
            elif opcode in vias:
                layer = decoder.getLayer().getName()
            elif opcode in (decoder_type.POINT, decoder_type.POINT_EXT):
                point = decoder.getPoint() if opcode == decoder_type.POINT else decoder.getPoint_ext()[:2]
                if last is not None:
                    lengths[layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
            elif opcode not in skipped:
                fail(f"{path}: the wire of {net.getName()} holds opcode {opcode}, which is not parsed")
    # The kit's Pad layer is a routing layer too, and shows only where it carries wire.
    dbu = block.getDbUnitsPerMicron()
    return {name: length / dbu for name, length in lengths.items() if re.fullmatch(r"M\d+", name) or length}


# SIGN-OFF
def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def signoff(folder, build):
    path = folder / "report.json"
    report = read_json(path)
    figures = report.get("figures")
    checks = report.get("checks")
    if not isinstance(figures, dict) or not isinstance(checks, dict) or "verdict" not in report:
        fail(f"{path} has no verdict, figures or checks")
    found = {"verdict": str(report["verdict"]), "notes": []}

    # A sign-off folder of another database would compare figures of two layouts.
    databases = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith("6_final.odb")}
    if databases and file_hash(build / "6_final.odb") not in databases.values():
        fail(f"{path} judged {', '.join(databases)}, whose hash differs from {build / '6_final.odb'}")
    if not databases:
        found["notes"].append(f"{path} lists no 6_final.odb among its inputs, so it is not matched to the database")

    found["setup"] = 1e3 * number(figures, "setup_slack_ns", path)
    found["hold"] = 1e3 * number(figures, "hold_slack_ns", path)
    found["power"] = number(figures, "power_mw", path)
    found["wire"] = number(figures, "wire_length_um", path) if "wire_length_um" in figures else NOT_IN_SIGNOFF

    groups = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw")
    present = [key for key in groups if key in figures]
    if present and len(present) != len(groups):
        fail(f"{path} gives {', '.join(present)} but not the rest of the power split")
    if present:
        found["clock_power"] = number(figures, "clock_power_mw", path)
        found["cell_power"] = sum(number(figures, key, path) for key in groups)
    else:
        found["clock_power"] = found["cell_power"] = NOT_IN_SIGNOFF

    # The drop check gives one item a rail, whose text starts with the share of the supply.
    found["rails"] = {}
    drop = checks.get("ir", {})
    for item in drop.get("items", []) if isinstance(drop, dict) else []:
        name = str(item.get("name", ""))
        if not name.startswith("drop/"):
            continue
        match = RAIL_ITEM.match(str(item.get("text", "")))
        if not match:
            fail(f"{path}: the ir item {name} is not parsed: {item.get('text')!r}")
        try:
            found["rails"][name[len("drop/"):]] = float(match.group(1))
        except ValueError:
            fail(f"{path}: the ir item {name} is not parsed: {item.get('text')!r}")
    return found


# CLOCK REPORT
# scripts/clock_report.py writes its listing under build/checks: make runs it on each derivative with
# CHECK_WORK=build/checks/NAME, and on build/vbp with build/checks.
def clock_listing(build):
    if build.name == "vbp":
        return build.parent / "checks" / "clock" / "SS.txt"
    return build.parent / "checks" / build.name / "clock" / "SS.txt"


def clock_figures(build):
    path = clock_listing(build)
    database = build / "6_final.odb"
    if not path.is_file():
        return None, f"{path} is missing"
    if path.stat().st_mtime < database.stat().st_mtime:
        return None, f"{path} is older than {database}"
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("REPORT SS ") or not re.fullmatch(r"END \d+ macros", lines[-1]):
        fail(f"{path} is incomplete")
    header = lines[0].split()
    if len(header) != 4 or Path(header[2]).name != "6_final.odb" or Path(header[2]).parent.name != build.name:
        return None, f"{path} measured {header[2] if len(header) > 2 else 'no database'}, not {database}"

    # A sink's arrival is midway between early and late, and a macro clock pin counts with no internal delay.
    arrivals = []
    for line_number, line in enumerate(lines[1:-1], 2):
        fields = line.split()
        if fields[:1] == ["HOLD"] or fields[:1] == ["UNCLOCKED"]:
            continue
        try:
            if fields[0] != "SINK" or len(fields) != 6 or fields[2] not in ("flop", "macro"):
                raise ValueError
            late, early = float(fields[4]), float(fields[5])
            if not (math.isfinite(late) and math.isfinite(early)):
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{path}:{line_number} is not parsed: {line!r}")
        if fields[1] == "clk_core":
            arrivals.append((late + early) / 2)
    if not arrivals:
        fail(f"{path} lists no clk_core sinks")
    return (max(arrivals) - min(arrivals), max(arrivals)), f"clk_core at SS from {path} (parasitics: {header[3]})"


# MEASUREMENT
def measure(name, build, folder):
    plan = floorplan(build)
    block = load(build)
    database = build / "6_final.odb"
    outline = outline_area(block, database)
    if abs(outline - plan["outline_area"]) > 0.01:
        fail(f"{build / 'floorplan.json'} gives an L of {plan['outline_area']:.3f} um2 and the die of {database} "
             f"one of {outline:.3f} um2")
    area, count, hold_area, slvt_count = cells(block, database)
    lengths = wire_lengths(block, database)
    checked = signoff(folder, build)
    clock, clock_note = clock_figures(build)
    return {
        "name": name,
        "box": plan["box_area"],
        "outline": plan["outline_area"],
        "notch": 100 * (plan["box_area"] - plan["outline_area"]) / plan["box_area"],
        "floorplan_utilization": plan["utilization"],
        "placed_utilization": 100 * (area["standard"] + area["spare"] + area["macro"]) / outline,
        "standard_count": count["standard"],
        "standard_area": area["standard"],
        "spare_count": count["spare"],
        "spare_area": area["spare"],
        "lengths": lengths,
        "wire": sum(lengths.values()),
        "hold_share": 100 * hold_area / area["standard"],
        "slvt_share": 100 * slvt_count / count["standard"],
        "signoff": checked,
        "skew": clock[0] if clock else "no clock report",
        "insertion": clock[1] if clock else "no clock report",
        "clock_note": clock_note,
    }


base = measure(*arguments.base)
new = measure(*arguments.new)

# TABLE
# A row is its label, the two figures, the kind of difference and the decimals.
rows = [
    ("Box area (um2)", base["box"], new["box"], "amount", 1),
    ("L area (um2)", base["outline"], new["outline"], "amount", 1),
    ("Notch share of the box (%)", base["notch"], new["notch"], "share", 2),
    ("Utilization at the floorplan (%)", base["floorplan_utilization"], new["floorplan_utilization"], "share", 2),
    ("Utilization placed (%)", base["placed_utilization"], new["placed_utilization"], "share", 2),
    ("Standard cells", base["standard_count"], new["standard_count"], "amount", 0),
    ("Standard-cell area (um2)", base["standard_area"], new["standard_area"], "amount", 1),
    ("Spare cells", base["spare_count"], new["spare_count"], "amount", 0),
    ("Spare-cell area (um2)", base["spare_area"], new["spare_area"], "amount", 1),
]
if list(base["lengths"]) != list(new["lengths"]):
    fail(f"the databases have different routing layers: {', '.join(base['lengths'])} and {', '.join(new['lengths'])}")
for layer in base["lengths"]:
    rows.append((f"Wire length {layer} (um)", base["lengths"][layer], new["lengths"][layer], "amount", 0))
rows += [
    ("Wire length total (um)", base["wire"], new["wire"], "amount", 0),
    ("Wire length at sign-off (um)", base["signoff"]["wire"], new["signoff"]["wire"], "amount", 0),
    ("Hold buffers, share of standard-cell area (%)", base["hold_share"], new["hold_share"], "share", 2),
    ("SLVT cells, share of standard cells (%)", base["slvt_share"], new["slvt_share"], "share", 2),
    ("Sign-off verdict", base["signoff"]["verdict"], new["signoff"]["verdict"], "text", 0),
    ("Setup slack (ps)", base["signoff"]["setup"], new["signoff"]["setup"], "slack", 2),
    ("Hold slack (ps)", base["signoff"]["hold"], new["signoff"]["hold"], "slack", 2),
    ("Power (mW)", base["signoff"]["power"], new["signoff"]["power"], "amount", 2),
    ("Clock-tree power (mW)", base["signoff"]["clock_power"], new["signoff"]["clock_power"], "amount", 2),
    ("Standard-cell power (mW)", base["signoff"]["cell_power"], new["signoff"]["cell_power"], "amount", 2),
]
rails = sorted({*base["signoff"]["rails"], *new["signoff"]["rails"]})
for rail in rails:
    rows.append((f"Static IR drop {rail} (% of supply)", base["signoff"]["rails"].get(rail, NOT_IN_SIGNOFF),
                 new["signoff"]["rails"].get(rail, NOT_IN_SIGNOFF), "share", 3))
if not rails:
    rows.append(("Static IR drop (% of supply)", NOT_IN_SIGNOFF, NOT_IN_SIGNOFF, "share", 3))
rows += [
    ("clk_core skew at SS (ps)", base["skew"], new["skew"], "amount", 1),
    ("clk_core insertion at SS (ps)", base["insertion"], new["insertion"], "amount", 1),
]


def shown(value, digits):
    return value if isinstance(value, str) else f"{value:.{digits}f}"


def difference(first, second, kind, digits):
    if kind == "text" or isinstance(first, str) or isinstance(second, str):
        return "not compared"
    change = second - first
    if kind == "share":
        return f"{change:+.{digits}f} pt"
    if kind == "amount" and first != 0:
        return f"{change:+.{digits}f} ({100 * change / first:+.1f}%)"
    return f"{change:+.{digits}f}"


header = ["Figure", base["name"], new["name"], "Difference"]
table = [[label, shown(first, digits), shown(second, digits), difference(first, second, kind, digits)]
         for label, first, second, kind, digits in rows]

saved = BLOCKS_PER_DIE * (base["box"] - new["box"]) / 1e6
table.append([f"Box area saved on a die of {BLOCKS_PER_DIE} blocks (mm2)",
              f"{BLOCKS_PER_DIE * base['box'] / 1e6:.4f}", f"{BLOCKS_PER_DIE * new['box'] / 1e6:.4f}", f"{saved:.4f}"])

notes = [
    "Standard cells leave out fillers and decaps (CORE_SPACER), tap cells (CORE_WELLTAP) and endcaps (ENDCAP*) by "
    "master type, and spare cells (spare_*) are counted apart. Placed utilization is standard cells, spares and "
    "macros over the L, as in scripts/cell_report.py.",
    "Wire length is the centre line of the routed paths of every net but the supplies.",
    "Clock-tree power is the sign-off power check's clock group, and standard-cell power its clock, sequential and "
    "combinational groups together, without macros and pads.",
    f"The last row gives {BLOCKS_PER_DIE} boxes of each configuration, and in its last column the area saved, base "
    "minus new.",
]
for figures in (base, new):
    notes += [f"{figures['name']}: {text}" for text in figures["signoff"]["notes"]]
    notes.append(f"{figures['name']}: {figures['clock_note']}")


def escape(text):
    return re.sub(r"([\\_*`|])", r"\\\1", text)


if arguments.rst:
    print(".. list-table::\n   :header-rows: 1\n")
    for row in [header] + table:
        print(f"   * - {escape(row[0])}")
        for cell in row[1:]:
            print(f"     - {escape(cell)}")
    for text in notes:
        print(f"\n{escape(text)}")
else:
    widths = [max(len(row[index]) for row in [header] + table) for index in range(len(header))]
    for row in [header] + table:
        print("  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    print()
    for text in notes:
        print(text)
