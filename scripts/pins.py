import json
import os
import re
import sys

from openroad import Design, Tech

setting = os.environ.get
build = setting("BUILD_DIR")
horizontal_layer = setting("PIN_LAYER_HORIZONTAL")
vertical_layer = setting("PIN_LAYER_VERTICAL")
pitch_tracks = int(setting("PIN_PITCH_TRACKS"))
clock_pins = setting("CLOCK_PINS", "high")
if clock_pins not in ("high", "low"):
    print(f"PINS ERROR: CLOCK_PINS is {clock_pins}, not high or low")
    sys.exit(1)

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_1_floorplan_macros.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
with open(f"{build}/floorplan.json") as file:
    outline = json.load(file)
width = outline["width"]
height = outline["height"]
corner_x = outline["corner_x"]
corner_y = outline["corner_y"]
halo = outline["halo"]
core_space = outline["core_space"]


def fail(message):
    print(f"PINS ERROR: {message}")
    sys.exit(1)


# EDGES
# Each edge runs from start to end along one axis at a fixed coordinate; a pin sits on its layer's tracks.
# West pins stay on the corner square, where the retire and AHB-Lite logic sit, and fetch pins on the west
# arm's column beside tables 1 and 2, where the fetch registers and the hash sit. The compact outline gives
# its own west and south ranges: the west pins keep to the west arm above the tables, and the value pins
# spread along the value strip under them.
edges = {
    "west": {"axis": "y", "at": 0.0, "range": tuple(outline.get("west_range", (0.0, corner_y))),
             "layer": horizontal_layer},
    "north": {"axis": "x", "at": height, "range": (outline["column_left"], corner_x), "layer": vertical_layer},
    "notch_vertical": {"axis": "y", "at": corner_x, "range": (corner_y, height), "layer": horizontal_layer},
    "notch_horizontal": {"axis": "x", "at": corner_y, "range": (corner_x, width), "layer": vertical_layer},
    "east": {"axis": "y", "at": width, "range": (0.0, corner_y), "layer": horizontal_layer},
    "south": {"axis": "x", "at": 0.0, "range": tuple(outline.get("south_range", (0.0, corner_x))),
              "layer": vertical_layer},
}

# INTERFACES
# Ports take their edge in this order, from the low coordinate up. An edge either spreads its pins over
# all free tracks or packs them toward its low end, which for the notch edges is the notch corner.
interfaces = [
    ("west", r"^(ahb_)"),
    ("west", r"^(clk_core|core_rst_n|hclk|hresetn)$"),
    ("west", r"^(retire_)"),
    ("north", r"^(fetch_)"),
    ("notch_vertical", r"^(tage_)"),
    ("notch_horizontal", r"^(final_)"),
    ("south", r"^(value_|flush_)"),
    ("east", r"^(scan_en|test_mode|scan_in|scan_out)"),
]
packing = {"west": "spread", "north": "spread", "notch_vertical": "low", "notch_horizontal": "low",
           "east": "spread", "south": "spread"}


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


ports = sorted((bterm.getName() for bterm in block.getBTerms()
                if bterm.getSigType() not in ("POWER", "GROUND")), key=natural)
assigned = {}
for edge, pattern in interfaces:
    matched = [port for port in ports if re.search(pattern, port)]
    if not matched:
        fail(f"no port matches {pattern}")
    for port in matched:
        if port in assigned:
            fail(f"{port} matches two interfaces")
        assigned[port] = edge
missing = [port for port in ports if port not in assigned]
if missing:
    fail(f"{len(missing)} ports belong to no interface, for example {missing[0]}")

# FREE TRACKS
# A track is free where no macro with its keep-out comes within reach of the edge.
macro_boxes = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macro_boxes.append([box.xMin() / dbu - halo, box.yMin() / dbu - halo,
                            box.xMax() / dbu + halo, box.yMax() / dbu + halo])
reach = core_space + 0.5


def free_tracks(edge):
    layer = tech.getDB().getTech().findLayer(edge["layer"])
    grid = block.findTrackGrid(layer)
    along = grid.getGridX() if edge["axis"] == "x" else grid.getGridY()
    low, high = edge["range"]
    spacing = 0.5
    positions = [p / dbu for p in along if low + spacing <= p / dbu <= high - spacing]
    free = []
    for position in positions:
        blocked = False
        for x0, y0, x1, y1 in macro_boxes:
            if edge["axis"] == "x":
                near = min(abs(y0 - edge["at"]), abs(y1 - edge["at"])) < reach
                blocked |= near and x0 <= position <= x1
            else:
                near = min(abs(x0 - edge["at"]), abs(x1 - edge["at"])) < reach
                blocked |= near and y0 <= position <= y1
        if not blocked:
            free.append(position)
    return free


# PLACEMENT
for name, edge in edges.items():
    ordered = [port for edge_name, pattern in interfaces if edge_name == name
               for port in ports if re.search(pattern, port)]
    # The clock ports take the two highest west pins, just below the retire copy. That is the point of the
    # edge nearest the clock root, which lies between the two arms. Where CLOCK_PINS is low, they take the
    # two lowest, for an outline whose root lies below the west pins.
    if name == "west":
        entry = [port for port in ("hclk", "clk_core") if port in ordered]
        ordered = [port for port in ordered if port not in entry]
        ordered = entry[::-1] + ordered if clock_pins == "low" else ordered + entry
    count = len(ordered)
    tracks = free_tracks(edge)
    step = pitch_tracks
    while step > 1 and len(tracks) < count * step:
        step -= 1
    if len(tracks) < count * step:
        fail(f"{name} edge has {len(tracks)} free tracks for {count} pins")
    if packing[name] == "spread":
        step = len(tracks) // count
        first = (len(tracks) - step * (count - 1)) // 2
    else:
        first = 0
    used = tracks[first::step][:count]
    layer = tech.getDB().getTech().findLayer(edge["layer"])
    wire = layer.getWidth() / dbu
    length = 8 * wire
    # place_pin centres the shape on its location, so the location moves half a length inside the die.
    inward = edge["at"] + length / 2 if edge["at"] == 0.0 else edge["at"] - length / 2
    for port, position in zip(ordered, used):
        if edge["axis"] == "x":
            location = f"{position:.3f} {inward:.3f}"
            size = f"{wire:.3f} {length:.3f}"
        else:
            location = f"{inward:.3f} {position:.3f}"
            size = f"{length:.3f} {wire:.3f}"
        design.evalTclString(f"place_pin -pin_name {{{port}}} -layer {edge['layer']} "
                             f"-location {{{location}}} -pin_size {{{size}}}")
    print(f"PINS {name}: {count} pins on {edge['layer']}, {step} tracks apart, "
          f"{used[0]:.2f} to {used[-1]:.2f} um")

unplaced = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBBox().dx()]
if unplaced:
    fail(f"{len(unplaced)} ports are not placed, for example {unplaced[0]}")
design.writeDb(f"{build}/2_1_floorplan.odb")
