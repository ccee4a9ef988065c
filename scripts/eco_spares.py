import json
import os
import re
import sys

import odb
from openroad import Design, Tech

setting = os.environ.get
start_path = setting("ECO_START")
netlist_path = setting("ECO_NETLIST_JSON")
output_path = setting("ECO_PATCHED")
nets_path = setting("ECO_NETS")
mapping_path = setting("ECO_MAPPING")
found = re.fullmatch(r"M(\d)-M(\d)", setting("ECO_LAYERS", "M1-M4"))
if not found:
    print(f"ECO ERROR: ECO_LAYERS={setting('ECO_LAYERS')} is not a range such as M1-M4")
    sys.exit(1)
route_layers = [f"M{number}" for number in range(int(found.group(1)), int(found.group(2)) + 1)]


def fail(message):
    print(f"ECO ERROR: {message}")
    sys.exit(1)


for name in ("ECO_START", "ECO_NETLIST_JSON", "ECO_PATCHED", "ECO_NETS", "ECO_MAPPING"):
    if not setting(name):
        fail(f"{name} is not set")

tech = Tech()
design = Design(tech)
design.readDb(start_path)
block = design.getBlock()
micron = block.getDbUnitsPerMicron()

# ECO NETLIST
# Yosys writes the change as JSON, with the cells as black boxes and the port attributes on the wires.
with open(netlist_path) as file:
    modules = json.load(file)["modules"]
tops = [name for name, module in modules.items() if "blackbox" not in module.get("attributes", {})]
if len(tops) != 1:
    fail(f"{netlist_path} holds {len(tops)} modules besides the cells, expected one")
module = modules[tops[0]]
bit_name = {}
for name, net in module["netnames"].items():
    for bit in net["bits"]:
        if isinstance(bit, int):
            bit_name.setdefault(bit, name)


def unescaped(name):
    return name.replace("\\", "")


instances = {unescaped(inst.getName()): inst for inst in block.getInsts()}


def base_pin(spec):
    found = re.fullmatch(r"(.+)/(\w+)", spec.strip())
    if not found:
        fail(f"{spec} is not INSTANCE/PIN")
    inst = instances.get(found.group(1))
    if inst is None:
        fail(f"the base has no instance {found.group(1)}")
    iterm = inst.findITerm(found.group(2))
    if iterm is None:
        fail(f"{found.group(1)} ({inst.getMaster().getName()}) has no pin {found.group(2)}")
    return iterm


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / micron, (box.yMin() + box.yMax()) / 2 / micron


# PORTS
# A tap is the net on a base pin. An output takes base pins off their nets.
taps = {}
takes = {}
anchors = {}
for name, port in module["ports"].items():
    attributes = module["netnames"][name].get("attributes", {})
    if len(port["bits"]) != 1:
        fail(f"port {name} is a bus; write one port a bit")
    bit = port["bits"][0]
    if port["direction"] == "input":
        if "tap" not in attributes:
            fail(f"input {name} has no tap attribute")
        iterm = base_pin(attributes["tap"])
        if iterm.getNet() is None:
            fail(f"{attributes['tap']} of input {name} has no net")
        taps[bit] = iterm.getNet()
        anchors.setdefault(bit, []).append(centre(iterm.getInst()))
    elif port["direction"] == "output":
        if "takes" not in attributes:
            fail(f"output {name} has no takes attribute")
        pins = [base_pin(spec) for spec in attributes["takes"].split(",")]
        before = base_pin(attributes["was"]).getNet() if "was" in attributes else None
        for iterm in pins:
            if iterm.isOutputSignal():
                fail(f"output {name} would take the driver {attributes['takes']}")
            if before is not None and iterm.getNet() != before:
                net = iterm.getNet().getName() if iterm.getNet() else "no net"
                fail(f"output {name}: {iterm.getInst().getName()}/{iterm.getMTerm().getName()} is on {net}, "
                     f"not on the net of {attributes['was']}")
            anchors.setdefault(bit, []).append(centre(iterm.getInst()))
        takes[bit] = (name, pins)
    else:
        fail(f"port {name} is {port['direction']}")

# FREE SPARES
# A spare is free while no pin of it but its inputs has a net.
free = {}
for inst in block.getInsts():
    if not inst.getName().startswith("spare_"):
        continue
    master = inst.getMaster()
    if any(iterm.isOutputSignal() and iterm.getNet() is not None for iterm in inst.getITerms()):
        continue
    free.setdefault(master.getName(), []).append(inst)

# MAPPING
# Each gate takes the nearest free spare of its type to the mean place of what it connects to. Gates that
# touch placed pins go first, the others as their neighbours get places.
cells = dict(module["cells"])
for name, cell in cells.items():
    if cell["type"] not in free:
        fail(f"no free spare of type {cell['type']} for {name}")
mapped = {}
while len(mapped) < len(cells):
    waiting = []
    for name, cell in cells.items():
        if name in mapped:
            continue
        points = [point for bits in cell["connections"].values() for bit in bits for point in anchors.get(bit, [])]
        if points:
            waiting.append((-len(points), name, points))
    if not waiting:
        fail("some gates connect to nothing placed: " + ", ".join(sorted(set(cells) - set(mapped))))
    _, name, points = min(waiting)
    cell = cells[name]
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    choices = free.get(cell["type"], [])
    if not choices:
        fail(f"no free spare of type {cell['type']} left for {name}")
    spare = min(choices, key=lambda inst: abs(centre(inst)[0] - x) + abs(centre(inst)[1] - y))
    choices.remove(spare)
    mapped[name] = spare
    for bits in cell["connections"].values():
        for bit in bits:
            anchors.setdefault(bit, []).append(centre(spare))
    distance = abs(centre(spare)[0] - x) + abs(centre(spare)[1] - y)
    print(f"ECO map {name} ({cell['type']}) -> {spare.getName()} at ({centre(spare)[0]:.1f}, {centre(spare)[1]:.1f}), "
          f"{distance:.1f} um from its connections' mean")

# CONNECTIONS
changed = {}


def mark(net):
    changed[net.getName()] = net


def eco_net(bit):
    if bit in taps:
        return taps[bit]
    name = f"eco_{takes[bit][0]}" if bit in takes else f"eco_{bit_name.get(bit, bit)}"
    net = block.findNet(name)
    if net is None:
        net = odb.dbNet_create(block, name)
    return net


# A spare and its tie net are dont_touch in the base, which bars any edit: the flag comes off the spare for
# good and off the tie net for the edit only.
held_ties = set()
for name, spare in mapped.items():
    spare.setDoNotTouch(False)
    for pin, bits in cells[name]["connections"].items():
        if len(bits) != 1 or not isinstance(bits[0], int):
            fail(f"{name}.{pin} is not connected to one net")
        iterm = spare.findITerm(pin)
        if iterm is None:
            fail(f"{spare.getMaster().getName()} has no pin {pin}")
        if iterm.getNet() is not None:
            mark(iterm.getNet())
            if iterm.getNet().isDoNotTouch():
                held_ties.add(iterm.getNet().getName())
                iterm.getNet().setDoNotTouch(False)
            iterm.disconnect()
        net = eco_net(bits[0])
        iterm.connect(net)
        mark(net)
for name in held_ties:
    block.findNet(name).setDoNotTouch(True)

for bit, (name, pins) in takes.items():
    net = eco_net(bit)
    for iterm in pins:
        mark(iterm.getNet())
        iterm.disconnect()
        iterm.connect(net)
    mark(net)

# CHECKS
# Every changed net needs one driver and a load. A base gate that no longer drives anything stays in place
# with its inputs as they were.
for net in changed.values():
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] + \
        [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()] + \
        [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    if len(drivers) != 1:
        fail(f"net {net.getName()} has {len(drivers)} drivers")
    if not loads and not net.getName().startswith("spare_"):
        driver = drivers[0].getInst()
        print(f"ECO {driver.getName()} drives nothing now and stays in place with its inputs connected")

# WIRES
# Every changed net is routed again whole, so a net wired above the ECO's layers changes those layers too.
outside = []
for net in changed.values():
    wire = net.getWire()
    if wire is None:
        continue
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())
    via_layers = {f"V{name[1:]}" for name in route_layers if name.startswith("M")}
    extra = sorted(layers - set(route_layers) - via_layers)
    if extra:
        outside.append(f"{net.getName()} ({' '.join(extra)})")
    odb.dbWire_destroy(wire)
if outside:
    print("ECO nets wired outside the ECO's layers before the change: " + ", ".join(outside))

new_nets = [name for name in changed if name.startswith("eco_")]
print(f"ECO {len(mapped)} spares used, {len(changed)} nets changed ({len(new_nets)} new, "
      f"{len(changed) - len(new_nets)} of the base)")
with open(nets_path, "w") as file:
    file.write("".join(f"{name}\n" for name in sorted(changed)))
with open(mapping_path, "w") as file:
    for name, spare in sorted(mapped.items()):
        file.write(f"{name} {cells[name]['type']} {spare.getName()}\n")
design.writeDb(output_path)
