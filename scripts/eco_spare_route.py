import json
import os
import re
import sys

import odb
from openroad import Design, Tech

setting = os.environ.get


def fail(message):
    print(f"ECO ERROR: {message}")
    sys.exit(1)


for name in ("BUILD_DIR", "ECO_START", "ECO_NETLIST_JSON", "ECO_PATCHED"):
    if not setting(name):
        fail(f"{name} is not set")
build = setting("BUILD_DIR")

# START DATABASE
tech = Tech()
design = Design(tech)
design.evalTclString(f"set_thread_count {setting('THREADS', '1')}")
for path in setting("SEQ_LIBS", "").split() + setting("LOGIC_LIBS", "").split() + [setting("MACRO_LIB", "")]:
    if path:
        design.evalTclString(f"read_liberty {path}")
design.readDb(setting("ECO_START"))
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
design.evalTclString(f"source {setting('PLATFORM_DIR')}/setRC.tcl")
design.evalTclString(f"set_routing_layers -signal {setting('MIN_ROUTING_LAYER')}-{setting('MAX_ROUTING_LAYER')} "
                     f"-clock {setting('MIN_CLOCK_LAYER')}-{setting('MAX_ROUTING_LAYER')}")
design.evalTclString("global_route -start_incremental")

# ECO NETLIST
# The form of scripts/eco_spares.py: an input taps the net of a base pin, an output takes base pins off the net
# of the pin named by was.
with open(setting("ECO_NETLIST_JSON")) as file:
    modules = json.load(file)["modules"]
tops = [name for name, module in modules.items() if "blackbox" not in module.get("attributes", {})]
if len(tops) != 1:
    fail(f"{setting('ECO_NETLIST_JSON')} holds {len(tops)} modules besides the cells, expected one")
module = modules[tops[0]]
bit_name = {}
for name, net in module["netnames"].items():
    for bit in net["bits"]:
        if isinstance(bit, int):
            bit_name.setdefault(bit, name)
instances = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}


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


taps = {}
takes = {}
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
    elif port["direction"] == "output":
        if "takes" not in attributes or "was" not in attributes:
            fail(f"output {name} needs takes and was attributes")
        before = base_pin(attributes["was"]).getNet()
        pins = [base_pin(spec) for spec in attributes["takes"].split(",")]
        for iterm in pins:
            if iterm.isOutputSignal():
                fail(f"output {name} would take the driver {attributes['takes']}")
            if iterm.getNet() != before:
                net = iterm.getNet().getName() if iterm.getNet() else "no net"
                fail(f"output {name}: {iterm.getInst().getName()}/{iterm.getMTerm().getName()} is on {net}, "
                     f"not on the net of {attributes['was']}")
        takes[bit] = (name, pins)
    else:
        fail(f"port {name} is {port['direction']}")

# NEW NETS
nets = {}


def eco_net(bit):
    if bit in taps:
        return taps[bit]
    if bit not in nets:
        name = f"eco_{takes[bit][0]}" if bit in takes else f"eco_{bit_name.get(bit, bit)}"
        if block.findNet(name) is not None:
            fail(f"the base already has a net {name}")
        nets[bit] = odb.dbNet_create(block, name)
    return nets[bit]


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# SPARES
# Each gate takes the nearest free spare of its type to the mean place of what it connects to, gates that touch
# placed pins first. A spare is free while its output has no net. Its tie inputs come off, and the spare and
# its tie net lose the dont_touch that the base gives them.
cells = module["cells"]
free = {}
for inst in block.getInsts():
    if inst.getName().startswith("spare_") and not any(
            iterm.isOutputSignal() and iterm.getNet() is not None for iterm in inst.getITerms()):
        free.setdefault(inst.getMaster().getName(), []).append(inst)
anchors = {}
for bit, net in taps.items():
    anchors.setdefault(bit, []).extend(centre(iterm.getInst()) for iterm in net.getITerms() if iterm.isOutputSignal())
for bit, (_, pins) in takes.items():
    anchors.setdefault(bit, []).extend(centre(iterm.getInst()) for iterm in pins)
spares = {}
while len(spares) < len(cells):
    waiting = []
    for name, cell in cells.items():
        if name not in spares:
            points = [point for bits in cell["connections"].values() for bit in bits for point in anchors.get(bit, [])]
            if points:
                waiting.append((-len(points), name, points))
    if not waiting:
        fail("some gates connect to nothing placed: " + ", ".join(sorted(set(cells) - set(spares))))
    _, name, points = min(waiting)
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    choices = free.get(cells[name]["type"], [])
    if not choices:
        fail(f"no free spare of type {cells[name]['type']} left for {name}")
    spare = min(choices, key=lambda inst: abs(centre(inst)[0] - x) + abs(centre(inst)[1] - y))
    choices.remove(spare)
    spares[name] = spare
    for bits in cells[name]["connections"].values():
        for bit in bits:
            anchors.setdefault(bit, []).append(centre(spare))
    distance = (abs(centre(spare)[0] - x) + abs(centre(spare)[1] - y)) / dbu
    print(f"ECO map {name} ({cells[name]['type']}) -> {spare.getName()}, {distance:.1f} um from its connections' mean")

added = []
tie_nets = {}
for name, cell in cells.items():
    inst = spares[name]
    inst.setDoNotTouch(False)
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and not net.isSpecial() and iterm.isInputSignal():
            tie_nets[net.getName()] = (net, net.isDoNotTouch())
            net.setDoNotTouch(False)
            iterm.disconnect()
    for pin, bits in cell["connections"].items():
        if len(bits) != 1 or not isinstance(bits[0], int):
            fail(f"{name}.{pin} is not connected to one net")
        inst.findITerm(pin).connect(eco_net(bits[0]))
    added.append(inst)
for net, held in tie_nets.values():
    net.setDoNotTouch(held)

old_nets = {}
for bit, (name, pins) in takes.items():
    for iterm in pins:
        old_nets[iterm.getNet().getName()] = iterm.getNet()
        iterm.disconnect()
        iterm.connect(eco_net(bit))

for net in list(nets.values()) + list(old_nets.values()):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(drivers) != 1 or not loads:
        fail(f"net {net.getName()} has {len(drivers)} drivers and {len(loads)} loads")

# ROUTING
# The global router reroutes the nets that it finds changed. Every net with a new or moved pin loses its
# wires here and is routed again whole by the flow's router, which may move base wiring next to it.
design.evalTclString("global_route -end_incremental")
touched = set(old_nets) | set(tie_nets)
for inst in added:
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and not iterm.getNet().isSpecial():
            touched.add(iterm.getNet().getName())
for name in sorted(touched):
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
design.evalTclString("global_connect")
design.evalTclString(f"detailed_route -output_drc {build}/eco_spare_route_drc.rpt -verbose 1")
violations = int(design.evalTclString("detailed_route_num_drvs") or 0)
print(f"ECO route: {len(touched)} nets touched, {violations} router violations")
if violations:
    fail(f"the route ends with {violations} violations")
with open(f"{build}/eco_spare_route.txt", "w") as file:
    for name, inst in zip(cells, added):
        file.write(f"mapped {name} {inst.getName()} {inst.getMaster().getName()}\n")
    for name in sorted(touched):
        file.write(f"net {name}\n")
design.writeDb(setting("ECO_PATCHED"))
print(f"ECO summary: {len(added)} spares used, {len(touched)} nets rerouted")
