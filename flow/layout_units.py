import collections
import os
import re
import sys

from openroad import Design, Tech

build = os.environ.get("BUILD_DIR", "build/vbp")
database = f"{build}/6_final.odb"
listing = f"{build}/layout_units.txt"


def fail(message):
    print(f"PICTURE ERROR: {message}")
    sys.exit(1)


# LOAD
if not os.path.isfile(database):
    fail(f"{database} is missing")
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(box):
    return f"{box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f} {box.xMax() / dbu:.3f} {box.yMax() / dbu:.3f}"


# OUTLINE
# A rectangular die carries the notch as a placement blockage in one of its corners.
points = [(point.getX() / dbu, point.getY() / dbu) for point in block.getDieAreaPolygon().getPoints()]
lines = ["outline " + " ".join(f"{x:.3f} {y:.3f}" for x, y in points)]
die = block.getDieArea()
if len(set(points)) == 4:
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if box.xMin() == die.xMin() or box.xMax() == die.xMax():
            if box.yMin() == die.yMin() or box.yMax() == die.yMax():
                lines.append(f"cut {microns(box)}")

# UNITS FROM THE RTL
# Yosys names a flop after the wire it drives, and where that is a port of a submodule the flattened name
# is the parent's wire without the instance prefix. Such wires are traced to the instance that drives
# them, if that module has registers of its own; otherwise the flop belongs to the parent.
top_module = os.environ.get("TOP", "vbp")
rtl_files = os.environ.get("RTL_FILES", "").split()
if not rtl_files:
    fail("RTL_FILES is empty")
module_outputs = {}
top_text = None
for path in rtl_files:
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//.*", "", text)
    for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        if name == top_module:
            top_text = body
        elif "always_ff" in body:
            module_outputs[name] = set(re.findall(r"\boutput\s+(?:\w+\s*)?(?:\[[^\]]*\]\s*)*(\w+)", body))
if top_text is None:
    fail(f"module {top_module} is not in RTL_FILES")
wire_owner = {}
for module, instance, ports in re.findall(r"^\s*(\w+)\s+(u_\w+)\s*\((.*?)\);", top_text, re.S | re.M):
    for port, wire in re.findall(r"\.(\w+)\s*\(\s*(\w+)", ports):
        if port in module_outputs.get(module, ()):
            wire_owner[wire] = instance

# GROUPS
table_count = 0
for inst in block.getInsts():
    found = re.match(r"g_table\\?\[(\d+)\\?\]", inst.getName())
    if found:
        table_count = max(table_count, int(found.group(1)) + 1)
palette = ["#003f8a", "#1f77d0", "#00a0e0", "#40c8c8", "#a0c8f0"]
if table_count > len(palette):
    fail(f"{table_count} tables, the picture has colours for {len(palette)}")
groups = {f"table{number}": (palette[number], f"table {number + 1}") for number in range(table_count)}
groups.update({
    "u_chooser": ("#604e97", "chooser"),
    "u_select": ("#f38400", "select"),
    "u_history": ("#be0032", "history"),
    "u_checkpoint": ("#882d17", "checkpoint"),
    "u_train": ("#8db600", "training"),
    "u_counters": ("#c2b280", "counters"),
    "u_ahb": ("#008856", "AHB-Lite"),
    "u_cdc": ("#f3c300", "crossings"),
    "top": ("#848482", "top level"),
    "clock": ("#222222", "clock tree"),
    "hold": ("#ff00ff", "hold buffers"),
})


def register_group(name):
    found = re.match(r"g_table\\?\[(\d+)\\?\]", name)
    if found:
        return f"table{found.group(1)}"
    found = re.match(r"(u_\w+?)\\?[.\[]", name)
    if found:
        return found.group(1)
    owner = wire_owner.get(re.match(r"\w+", name).group(0))
    return owner if owner in groups else "top"


# CELL KINDS
# Dummy loads of the clock tree drive nothing, so their input net tells them apart.
macro_name = os.environ.get("MACRO", "fakeregfile_128x64")
registers = {}
macros = []
logic = []
clock = set()
spares = []
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    if inst.getName().startswith("spare_"):
        spares.append(inst)
        continue
    if master.getName() == macro_name:
        macros.append(inst)
        continue
    if master.isBlock():
        fail(f"unexpected block {inst.getName()} of {master.getName()}")
    if kind in ("CORE_SPACER", "CORE_WELLTAP") or kind.startswith("ENDCAP"):
        continue
    if not kind.startswith("CORE"):
        fail(f"{inst.getName()} is a {master.getName()} of type {kind}")
    if master.isSequential():
        registers[inst.getName()] = register_group(inst.getName())
        continue
    signal_nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() and iterm.isOutputSignal()]
    input_nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() and iterm.isInputSignal()]
    if any(net.getSigType() == "CLOCK" for net in signal_nets or input_nets):
        clock.add(inst.getName())
    else:
        logic.append(inst)
unknown = sorted(set(registers.values()) - set(groups))
if unknown:
    fail(f"registers of {', '.join(unknown)} have no colour")

# MACROS
if not macros:
    fail(f"no {macro_name} in {database}")
labels = {}
for inst in macros:
    name = inst.getName()
    table = re.search(r"g_table\W+(\d+)\W+u_table\W+g_bank\W+(\d+)", name)
    bank = re.search(r"u_chooser\W+g_bank\W+(\d+)", name)
    copy = re.search(r"u_checkpoint\W+u_(flush|retire)_copy", name)
    if table:
        label = f"table {int(table.group(1)) + 1}|bank {table.group(2)}"
    elif bank:
        label = f"chooser|bank {bank.group(1)}"
    elif copy:
        label = f"checkpoint|{copy.group(1)} copy"
    else:
        fail(f"macro {name} belongs to no table, chooser bank or checkpoint copy")
    registers[name] = register_group(name)
    labels[name] = label

# NETS
inputs = collections.defaultdict(list)
outputs = collections.defaultdict(list)
drivers = collections.defaultdict(list)
loads = collections.defaultdict(list)
cells = {inst.getName(): inst for inst in logic}
for inst in logic + [block.findInst(name) for name in registers]:
    name = inst.getName()
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() != "SIGNAL":
            continue
        if iterm.isOutputSignal():
            outputs[name].append(net.getName())
            if name in cells:
                drivers[net.getName()].append(name)
        elif iterm.isInputSignal():
            inputs[name].append(net.getName())
            if name in cells:
                loads[net.getName()].append(name)


# WALK
# A logic cell takes the group that most of the nearest registers and macros in its fanout belong to.
# Cells that reach none, such as output port buffers, take the group of the registers that drive them.
def spread(frontier, nets_of, neighbours):
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name, group in frontier.items():
            for net in nets_of[name]:
                for neighbour in neighbours[net]:
                    if neighbour not in group_of:
                        votes[neighbour][group] += 1
        frontier = {name: count.most_common(1)[0][0] for name, count in votes.items()}
        group_of.update(frontier)


group_of = {}
spread(dict(registers), inputs, drivers)
backward = len(group_of)
spread({**registers, **group_of}, outputs, loads)
print(f"PICTURE {len(registers)} registers and macros, {backward} logic cells by fanout, "
      f"{len(group_of) - backward} by fanin, {len(cells) - len(group_of)} in no group, {len(clock)} clock cells")

# LISTING
# Spare cells have a colour of their own where a layout has them.
if spares:
    groups["spare"] = ("#00e000", "spare cells")
counts = collections.Counter()
for key, (colour, legend) in groups.items():
    lines.append(f"group {key} {colour} {legend}")
for inst in macros:
    lines.append(f"macro {microns(inst.getBBox())} {labels[inst.getName()]}")
for inst in logic + [block.findInst(name) for name in clock | set(registers) - set(labels)]:
    name = inst.getName()
    if name in clock:
        group = "clock"
    elif re.match(r"hold\d+$", name) or inst.getMaster().getName().startswith("HB"):
        group = "hold"
    else:
        group = registers.get(name) or group_of.get(name, "top")
    counts[group] += 1
    lines.append(f"cell {group} {microns(inst.getBBox())}")
for inst in spares:
    counts["spare"] += 1
    lines.append(f"cell spare {microns(inst.getBBox())}")
with open(listing, "w") as file:
    file.write("\n".join(lines) + "\n")
print("PICTURE " + ", ".join(f"{groups[key][1]} {count}" for key, count in counts.most_common()))
