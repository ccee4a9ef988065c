import argparse
import os
import re
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
os.chdir(root)
# CHECK_BUILD and CHECK_WORK point the check at another build, such as an ECO's.
build = Path(os.environ.get("CHECK_BUILD", "build/vbp"))
work = Path(os.environ.get("CHECK_WORK", "build/checks")) / "cells"
hold_limit = 0.10
slvt_limit = 0.25


def fail(message):
    print(f"CELL_REPORT FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--odb", help="database to count, instead of the flow's newest")
parser.add_argument("--cells", help="cell listing written by an earlier run, judged without a database")
arguments = parser.parse_args()


# LISTING
# The database is written out as one line a cell, so that a listing can be judged on its own.
def write_listing(database, listing):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(str(database))
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    points = [(point.getX() / dbu, point.getY() / dbu) for point in block.getDieAreaPolygon().getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    outline = abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2

    # A rectangular die carries the notch as a placement blockage in its north-east corner.
    if len(points) == 4:
        die = block.getDieArea()
        notches = [blockage.getBBox() for blockage in block.getBlockages()
                   if blockage.getBBox().xMax() == die.xMax() and blockage.getBBox().yMax() == die.yMax()]
        if not notches:
            fail(f"{database} has a rectangular die and no blockage over the notch")
        notch = max(notches, key=lambda box: box.getDX() * box.getDY())
        outline -= notch.getDX() * notch.getDY() / dbu**2
    elif len(points) != 6:
        fail(f"{database} has a die of {len(points)} corners, neither an L nor a rectangle")

    with open(listing, "w") as output:
        output.write(f"outline {outline:.3f} {database}\n")
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock():
                kind = "macro"
            elif inst.getName().startswith("spare_"):
                # A cluster's tie cell drives its spares' inputs, so only other spares with an output net count
                # as in use.
                used = not master.getName().startswith("TIE") and \
                    any(iterm.isOutputSignal() and iterm.getNet() is not None for iterm in inst.getITerms())
                kind = "used_spare" if used else "spare"
            elif master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getType().startswith("ENDCAP"):
                kind = "physical"
            elif master.getType().startswith("CORE"):
                kind = "standard"
            else:
                fail(f"{inst.getName()} is a {master.getName()} of type {master.getType()}")
            output.write(f"cell {inst.getName()} {master.getName()} {master.getArea() / dbu**2:.5f} {kind}\n")


if arguments.cells:
    listing = Path(arguments.cells)
else:
    work.mkdir(parents=True, exist_ok=True)
    if arguments.odb:
        database = Path(arguments.odb)
    else:
        stages = sorted(path for path in build.glob("[3-6]_*.odb") if "unstitched" not in path.name)
        if not stages:
            fail(f"no placed database in {build}")
        database = stages[-1]
    if not database.is_file():
        fail(f"{database} is missing")
    listing = work / "cells.txt"
    write_listing(database, listing)
if not listing.is_file():
    fail(f"{listing} is missing")

# COUNTS
outline = None
area = {"standard": 0.0, "macro": 0.0, "physical": 0.0, "spare": 0.0, "used_spare": 0.0}
count = {"standard": 0, "macro": 0, "physical": 0, "spare": 0, "used_spare": 0}
hold_area = 0.0
hold_count = 0
slvt_area = 0.0
slvt_count = 0
for number, line in enumerate(listing.read_text().splitlines(), 1):
    fields = line.split()
    try:
        if fields[0] == "outline" and len(fields) == 3 and outline is None:
            outline = float(fields[1])
            source = fields[2]
            continue
        if fields[0] != "cell" or len(fields) != 5 or fields[4] not in area:
            raise ValueError
        name, master, cell_area, kind = fields[1], fields[2], float(fields[3]), fields[4]
    except (ValueError, IndexError):
        fail(f"{listing}:{number} is not parsed: {line!r}")
    area[kind] += cell_area
    count[kind] += 1
    if kind != "standard":
        continue

    # Hold repair names its buffers hold<n>, and the HB delay cells serve nothing else.
    if re.match(r"hold\d+$", name) or master.startswith("HB"):
        hold_area += cell_area
        hold_count += 1
    if master.endswith("_SL"):
        slvt_area += cell_area
        slvt_count += 1
if outline is None or outline <= 0:
    fail(f"{listing} gives no outline area")
if count["standard"] == 0:
    fail(f"{listing} lists no standard cells")

# SHARES
hold_share = hold_area / area["standard"]
slvt_share = slvt_count / count["standard"]
spare_count = count["spare"] + count["used_spare"]
spare_area = area["spare"] + area["used_spare"]
utilization = (area["standard"] + spare_area + area["macro"]) / outline
print(f"CELLS {source}: {count['standard']} standard cells ({area['standard']:.1f} um2), {count['macro']} macros "
      f"({area['macro']:.1f} um2), {count['physical']} taps and fill left out")
if spare_count:
    print(f"CELLS spare cells apart: {spare_count} cells ({spare_area:.1f} um2), {count['used_spare']} of them in use, "
          f"{100 * spare_count / (count['standard'] + spare_count):.2f}% of all standard cells")
print(f"CELLS hold buffers: {hold_count} cells, {hold_area:.1f} um2, {100 * hold_share:.2f}% of standard-cell area "
      f"(limit {100 * hold_limit:.0f}%)")
print(f"CELLS SLVT: {slvt_count} cells, {100 * slvt_share:.2f}% of standard cells (limit {100 * slvt_limit:.0f}%), "
      f"{100 * slvt_area / area['standard']:.2f}% of their area")
print(f"CELLS utilization: {100 * utilization:.2f}% of the L ({outline:.1f} um2), standard cells, spares and macros")
misses = 0
if hold_share > hold_limit:
    print(f"MISS hold buffers take {100 * hold_share:.2f}% of standard-cell area")
    misses += 1
if slvt_share > slvt_limit:
    print(f"MISS SLVT cells are {100 * slvt_share:.2f}% of standard cells")
    misses += 1
if misses:
    fail(f"{misses} misses")
print("CELL_REPORT PASS")
