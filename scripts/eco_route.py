import os
import re
import subprocess
import sys
import time

import odb
import openroad
from openroad import Design, Tech

setting = os.environ.get
USAGE = ("usage: ECO_ROUTE_INPUT=patched.odb ECO_ROUTE_NETS=nets.txt ECO_ROUTE_OUTPUT=routed.odb "
         "[ECO_ROUTE_LAYERS=M2-M4] PLATFORM_DIR=... VT_FLAVOURS=... MACRO=... "
         "openroad -python -no_init -exit -threads N scripts/eco_route.py")

# The wire stream's own code for a rectangle patch (WOP_RECT). Its four offsets follow it in the data array,
# and neither the shape iterator nor the decoder in Python returns them.
RECT_OPCODE = 14
DECODER = odb.dbWireDecoder


def fail(message):
    print(f"ECO ROUTE ERROR: {message}")
    sys.exit(1)


def elapsed(step):
    print(f"ECO ROUTE {step}: {time.time() - started:.1f} s")


# SETTINGS
input_path = setting("ECO_ROUTE_INPUT")
nets_path = setting("ECO_ROUTE_NETS")
output_path = setting("ECO_ROUTE_OUTPUT")
platform = setting("PLATFORM_DIR")
if not all([input_path, nets_path, output_path, platform, setting("VT_FLAVOURS"), setting("MACRO")]):
    print(USAGE)
    fail("a setting is missing")
if not output_path.endswith(".odb") or os.path.abspath(output_path) == os.path.abspath(input_path):
    fail(f"the output {output_path} must be a new .odb file")
layer_range = setting("ECO_ROUTE_LAYERS", "M2-M4")
bottom_name, top_name = layer_range.split("-")
stem = output_path[:-len(".odb")]
os.makedirs(os.path.dirname(os.path.abspath(output_path)), exist_ok=True)
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{flavour[:-2]}_1x_220121a.lef" for flavour in setting("VT_FLAVOURS").split()]
lefs.append(f"{platform}/lef/{setting('MACRO')}.lef")
started = time.time()


# WIRE SHAPES
# Segments and vias come from the shape iterator, with the path's extensions applied. Patches are placed
# from the decoder's current point and layer.
def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                shapes.append((via.getName(), x, y))
            else:
                shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    patches = [index for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == RECT_OPCODE]
    if not patches:
        return shapes
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        opcode = decoder.next()
        if opcode == DECODER.END_DECODE:
            break
        if opcode == DECODER.POINT:
            point = decoder.getPoint()
        elif opcode == DECODER.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == DECODER.RECT:
            index = patches.pop(0)
            x1, y1, x2, y2 = [wire.getData(index + offset) for offset in range(4)]
            shapes.append((decoder.getLayer().getName(), point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
    return shapes


def net_shapes(net):
    return sorted(wire_shapes(net.getWire())) if net.getWire() is not None else []


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                shapes.append((via.getName(), *box.getViaXY()))
            else:
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(shapes)


def via_boxes(block, name, x, y):
    via = block.getDataBase().getTech().findVia(name) or block.findVia(name)
    return [(box.getTechLayer(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            for box in via.getBoxes()]


# PATCHED DATABASE
# The input is read into a database of its own, so that the router's session holds only the scratch copy.
patched_db = odb.dbDatabase.create()
odb.read_db(patched_db, input_path)
patched = patched_db.getChip().getBlock()
patched_tech = patched_db.getTech()
for name in (bottom_name, top_name):
    if patched_tech.findLayer(name) is None or patched_tech.findLayer(name).getRoutingLevel() == 0:
        fail(f"{name} in ECO_ROUTE_LAYERS={layer_range} is no routing layer")
top_level = patched_tech.findLayer(top_name).getRoutingLevel()

with open(nets_path) as file:
    listed = [line.strip() for line in file if line.strip()]
if not listed:
    fail(f"{nets_path} names no net")
for name in listed:
    net = patched.findNet(name)
    if net is None:
        fail(f"{name} is no net of {input_path}")
    if net.isSpecial():
        fail(f"{name} is a special net")
    if net.getWire() is not None:
        fail(f"{name} still has wiring: destroy it before the route")
listed_set = set(listed)

held = {}
for net in patched.getNets():
    if net.isSpecial() or net.getName() in listed_set:
        continue
    held[net.getName()] = net_shapes(net)
    if not held[net.getName()] and len(net.getITerms()) + len(net.getBTerms()) > 1:
        fail(f"{net.getName()} has no wiring and is not in {nets_path}")
supplies = {net.getName(): special_shapes(net) for net in patched.getNets() if net.isSpecial()}
patched_def = f"{stem}_input.def"
odb.write_def(patched, patched_def)
print(f"ECO ROUTE input: {len(listed)} nets to route, {len(held)} held, {len(supplies)} special")
elapsed("input read and written")

# SCRATCH SESSION
# The scratch copy comes from the DEF, since one read from the .odb keeps the old guides, and the router stops
# on those above the ECO's top layer (DRT-0155). A new session starts with one thread, so it gets the count from
# the command line. The router keeps its own copy of the design between calls, so each round opens a session
# of its own.
threads = openroad.thread_count()


def run(session, command):
    if session.evalTclString(f"catch {{{command}}} message") != "0":
        fail(f"{command.split()[0]} stopped with {session.evalTclString('set message')}")


def scratch_session(fixed, keepouts):
    tech = Tech()
    for lef in lefs:
        tech.readLef(lef)
    session = Design(tech)
    run(session, f"set_thread_count {threads}")
    run(session, f"read_def {patched_def}")
    scratch = session.getBlock()
    scratch_tech = scratch.getDataBase().getTech()

    # HELD NETS
    # The router rips up and moves regular wires that it is told to keep, so every net that it must not route
    # becomes special, with its shapes as special wires, which it treats as fixed.
    for name, shapes in fixed.items():
        net = scratch.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        if shapes:
            swire = odb.dbSWire_create(net, "ROUTED")
            for shape in shapes:
                if len(shape) == 3:
                    via = scratch_tech.findVia(shape[0]) or scratch.findVia(shape[0])
                    odb.dbSBox_create(swire, via, shape[1], shape[2], "NONE")
                else:
                    odb.dbSBox_create(swire, scratch_tech.findLayer(shape[0]), *shape[1:], "NONE")
        net.setSpecial()
    for name, layer_name, box in keepouts:
        swire = list(scratch.findNet(name).getSWires())[0]
        odb.dbSBox_create(swire, scratch_tech.findLayer(layer_name), *box, "NONE")
    return tech, session, scratch


# WIRE COPY
# The router writes one path a segment or via, with no junction, so the decoder's stream is copied opcode by
# opcode with layers and vias found by name.
def copy_wire(source, target):
    source_wire = source.getWire()
    patches = [index for index in range(source_wire.length()) if source_wire.getOpcode(index) & 0x1F == RECT_OPCODE]
    decoder = odb.dbWireDecoder()
    decoder.begin(source_wire)
    if target.getWire() is not None:
        odb.dbWire_destroy(target.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(target))
    while True:
        opcode = decoder.next()
        if opcode == DECODER.END_DECODE:
            break
        if opcode == DECODER.PATH:
            layer = patched_tech.findLayer(decoder.getLayer().getName())
            if decoder.peek() == DECODER.RULE:
                decoder.next()
                name = decoder.getRule().getNonDefaultRule().getName()
                rule = patched.findNonDefaultRule(name) or patched_tech.findNonDefaultRule(name)
                if rule is None or rule.getLayerRule(layer) is None:
                    fail(f"{source.getName()} has the rule {name} on {layer.getName()}, which {input_path} lacks")
                encoder.newPath(layer, decoder.getWireType(), rule.getLayerRule(layer))
            else:
                encoder.newPath(layer, decoder.getWireType())
        elif opcode == DECODER.POINT:
            encoder.addPoint(*decoder.getPoint())
        elif opcode == DECODER.POINT_EXT:
            encoder.addPoint(*decoder.getPoint_ext())
        elif opcode == DECODER.TECH_VIA:
            encoder.addTechVia(patched_tech.findVia(decoder.getTechVia().getName()))
        elif opcode == DECODER.VIA:
            via = decoder.getVia()
            copy = patched.findVia(via.getName())
            if copy is None:
                copy = odb.dbVia_create(patched, via.getName())
                for box in via.getBoxes():
                    odb.dbBox_create(copy, patched_tech.findLayer(box.getTechLayer().getName()),
                                     box.xMin(), box.yMin(), box.xMax(), box.yMax())
            encoder.addVia(copy)
        elif opcode == DECODER.RECT:
            index = patches.pop(0)
            encoder.addRect(*[source_wire.getData(index + offset) for offset in range(4)])
        else:
            fail(f"{source.getName()} has a wire code ({opcode}) that the copy does not handle")
    encoder.end()


# The old guides of the listed nets give way to the scratch route's, which a later route of the database reads.
def copy_guides(source, target):
    for guide in list(target.getGuides()):
        odb.dbGuide_destroy(guide)
    for guide in source.getGuides():
        via_layer = guide.getViaLayer()
        copy = odb.dbGuide_create(target, patched_tech.findLayer(guide.getLayer().getName()),
                                  patched_tech.findLayer(via_layer.getName()) if via_layer else None,
                                  guide.getBox(), guide.isCongested())
        copy.setIsConnectedToTerm(guide.isConnectedToTerm())
        copy.setIsJumper(guide.isJumper())


# RULES AGAINST HELD WIRING
# The router misses some rules between its own wires and special wires, such as the corner spacing, so the
# written database, where every net is a regular one, is checked again around each new net.
MARKER = re.compile(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
                    r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def held_violations(names):
    dbu = patched.getDbUnitsPerMicron()
    commands = [f"read_db {output_path}"]
    for index, name in enumerate(names):
        shapes = routed[name]
        xs = [shape[1] for shape in shapes] + [shape[3] for shape in shapes if len(shape) == 5]
        ys = [shape[2] for shape in shapes] + [shape[4] for shape in shapes if len(shape) == 5]
        box = f"{min(xs) - dbu} {min(ys) - dbu} {max(xs) + dbu} {max(ys) + dbu}"
        commands.append(f"drt::check_drc -box {{{box}}} -output_file {stem}_check_{index}.rpt")
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(threads)], input="\n".join(commands),
                            text=True, capture_output=True)
    markers = set()
    for index in range(len(names)):
        report = f"{stem}_check_{index}.rpt"
        if result.returncode != 0 or not os.path.isfile(report):
            print(result.stdout[-2000:], result.stderr[-2000:])
            fail(f"the rule check of {output_path} did not run")
        with open(report) as file:
            for found in MARKER.finditer(file.read()):
                sources = [word.split(":", 1)[1] for word in found.group(2).split() if word.startswith("net:")]
                if set(names) & set(sources):
                    markers.add((found.group(1), tuple(sources), found.group(7),
                                 *[round(float(found.group(group)) * dbu) for group in range(3, 7)]))
        os.remove(report)
    return sorted(markers)


# ROUTE, COPY AND CHECK
# A box 8 nm beyond each marker, added to the fixed net as a special wire, turns the missed rule into the plain
# spacing that the router keeps to special wires (18 nm, so a corner ends at least 20 nm away). The next round
# routes the marked nets again in a new session, with the listed nets that passed held as well.
KEEPOUT = round(0.008 * patched.getDbUnitsPerMicron())
ROUNDS = 3
fixed = dict(held)
keepouts = []
routed = {}
to_route = list(listed)
for round_number in range(1, ROUNDS + 1):
    tech, design, block = scratch_session(fixed, keepouts)
    elapsed(f"round {round_number} scratch session")
    run(design, f"set_routing_layers -signal {layer_range} -clock {layer_range}")
    run(design, "global_route -verbose")
    run(design, f"detailed_route -output_drc {stem}_drc.rpt -verbose 1")
    violations = int(design.evalTclString("detailed_route_num_drvs") or 0)
    elapsed(f"round {round_number} routed {len(to_route)} nets")
    if violations:
        fail(f"the detailed route ends with {violations} violations, listed in {stem}_drc.rpt")
    for name in to_route:
        net = block.findNet(name)
        if net.getWire() is None:
            fail(f"{name} got no wiring")
        routed[name] = net_shapes(net)
        copy_wire(net, patched.findNet(name))
        copy_guides(net, patched.findNet(name))
    odb.write_db(patched_db, output_path)
    markers = held_violations(to_route)
    elapsed(f"round {round_number} checked")
    for rule, sources, layer_name, *box in markers:
        print(f"ECO ROUTE round {round_number}: {rule} on {layer_name} at {box} between {' '.join(sources)}")
    if not markers:
        break
    if round_number == ROUNDS:
        fail(f"{len(markers)} violations against held wiring remain after {ROUNDS} rounds")
    marked = set()
    for rule, sources, layer_name, *box in markers:
        moved = [name for name in sources if name in to_route]
        kept = [name for name in sources if name not in to_route]
        if not moved or not kept:
            fail(f"{rule} on {layer_name} at {box} does not lie between a new and a held wire")
        keepouts.append((kept[0], layer_name,
                         [box[0] - KEEPOUT, box[1] - KEEPOUT, box[2] + KEEPOUT, box[3] + KEEPOUT]))
        marked.update(moved)
    for name in to_route:
        if name not in marked:
            fixed[name] = routed[name]
    to_route = [name for name in to_route if name in marked]
odb.write_def(patched, f"{stem}.def")
elapsed("written")

# CHECK HELD WIRING
# The output is read back from the file, so the checks see what was written.
result_db = odb.dbDatabase.create()
odb.read_db(result_db, output_path)
result = result_db.getChip().getBlock()
result_nets = {net.getName(): net for net in result.getNets()}
if len(result_nets) != len(held) + len(supplies) + len(listed):
    fail(f"{output_path} has {len(result_nets)} nets, the input had {len(held) + len(supplies) + len(listed)}")
changed = [name for name, shapes in held.items() if net_shapes(result_nets[name]) != shapes]
changed += [name for name, shapes in supplies.items() if special_shapes(result_nets[name]) != shapes]
for name in changed[:10]:
    print(f"ECO ROUTE changed {name}")
if changed:
    fail(f"{len(changed)} nets that were not listed have other wiring than in {input_path}")
print(f"ECO ROUTE held: {len(held)} nets and {len(supplies)} special nets keep their wiring exactly")


# CHECK NEW WIRING
# Every pin of a listed net must reach the others through the net's own shapes on one layer or through vias.
def connected(net):
    boxes = []
    groups = []
    for shape in net_shapes(net):
        if len(shape) == 3:
            members = via_boxes(result, *shape)
        else:
            members = [(result_db.getTech().findLayer(shape[0]), *shape[1:])]
        groups.append(list(range(len(boxes), len(boxes) + len(members))))
        boxes += members
    terminals = []
    for iterm in net.getITerms():
        members = [(layer, rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                   for layer, rect in iterm.getGeometries() if layer is not None]
        terminals.append(len(groups))
        groups.append(list(range(len(boxes), len(boxes) + len(members))))
        boxes += members
    for bterm in net.getBTerms():
        members = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                   for pin in bterm.getBPins() for box in pin.getBoxes()]
        terminals.append(len(groups))
        groups.append(list(range(len(boxes), len(boxes) + len(members))))
        boxes += members
    parent = list(range(len(boxes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for members in groups:
        for index in members[1:]:
            parent[root(index)] = root(members[0])
    for first in range(len(boxes)):
        layer, x1, y1, x2, y2 = boxes[first]
        for second in range(first + 1, len(boxes)):
            other = boxes[second]
            if other[0] == layer and other[1] <= x2 and x1 <= other[3] and other[2] <= y2 and y1 <= other[4]:
                parent[root(second)] = root(first)
    if any(not groups[terminal] for terminal in terminals):
        return False
    return len({root(groups[terminal][0]) for terminal in terminals}) == 1


open_nets = []
usage = {}
for name in listed:
    net = result_nets[name]
    shapes = net_shapes(net)
    if shapes != routed[name]:
        fail(f"{name} in {output_path} differs from the routed scratch copy")
    if not connected(net):
        open_nets.append(name)
    for shape in shapes:
        if len(shape) == 3:
            layers = [box[0] for box in via_boxes(result, *shape)]
            layer = next(layer for layer in layers if layer.getType() == "CUT")
            level = max(layer.getRoutingLevel() for layer in layers)
            length = 0
        else:
            layer = result_db.getTech().findLayer(shape[0])
            level = layer.getRoutingLevel()
            length = max(shape[3] - shape[1], shape[4] - shape[2])
        count, total, _ = usage.get(layer.getNumber(), (0, 0, level))
        usage[layer.getNumber()] = (count + 1, total + length, level)
dbu = result.getDbUnitsPerMicron()
for number, (count, total, _) in sorted(usage.items()):
    layer = result_db.getTech().findLayer(number)
    if layer.getType() == "CUT":
        print(f"ECO ROUTE layer {layer.getName()}: {count} vias")
    else:
        print(f"ECO ROUTE layer {layer.getName()}: {count} shapes, {total / dbu:.2f} um")
if open_nets:
    fail(f"{len(open_nets)} listed nets are open, first {open_nets[0]}")
above = [result_db.getTech().findLayer(number).getName() for number, (_, _, level) in usage.items()
         if level > top_level]
if above:
    fail(f"the new wiring uses {', '.join(sorted(above))}, above {top_name}")
print(f"ECO ROUTE done: {len(listed)} nets routed on {layer_range} with no violation, "
      f"{output_path} and {stem}.def written")
elapsed("total")
