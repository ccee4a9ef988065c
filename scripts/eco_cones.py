import json
import os
import random
import re
import sys

import odb
from openroad import Design, Tech

setting = os.environ.get
build = setting("BUILD_DIR")
start = setting("ECO_START")
sys.setrecursionlimit(100000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeregfile)")
EXHAUSTIVE_LEAVES = 16
FILL_WINDOW_UM = 3.0
RANDOM_PATTERNS = 1 << 16


def fail(message):
    print(f"ECO ERROR: {message}")
    sys.exit(1)


# CELL FUNCTIONS
# Liberty's function strings, as Python expressions on integers used as bit vectors.
def read_functions(paths):
    functions = {}
    cell = pin = None
    for path in paths:
        with open(path) as file:
            for line in file:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell:
                    text = found.group(1)
                    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", text)
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = text
    return functions


# NETLISTS
class Netlist:
    def __init__(self, path):
        with open(path) as file:
            module = json.load(file)["modules"][setting("TOP")]
        self.cells = module["cells"]
        self.driver = {}
        self.inputs = {}
        self.outputs = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = (name, pin if len(bits) == 1 else f"{pin}[{index}]")
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = f"{name}[{index}]" if len(port["bits"]) > 1 else name
                (self.inputs if port["direction"] == "input" else self.outputs)[label] = bit
        self.port_of = {bit: label for label, bit in self.inputs.items()}
        self.names = {}

    def sequential(self, name):
        return SEQUENTIAL.match(self.cells[name]["type"]) is not None

    def input_pins(self, name):
        cell = self.cells[name]
        return [pin for pin in sorted(cell["connections"]) if cell["port_directions"][pin] == "input"]

    # A bit's name in both netlists: an input port, a sequential cell's output pin or a constant.
    def leaf(self, bit):
        if isinstance(bit, str):
            return f"const:{bit}"
        if bit in self.port_of:
            return f"port:{self.port_of[bit]}"
        name, pin = self.driver[bit]
        if self.sequential(name):
            return f"reg:{name}/{pin}"
        return None

    # Structural signature of the logic that drives a bit, down to its leaves.
    def signature(self, bit):
        if bit in self.names:
            return self.names[bit]
        leaf = self.leaf(bit)
        if leaf is None:
            name, pin = self.driver[bit]
            cell = self.cells[name]
            parts = [cell["type"], pin]
            parts += [f"{p}=({self.signature(cell['connections'][p][0])})" for p in self.input_pins(name)]
            leaf = " ".join(parts)
        self.names[bit] = leaf
        return leaf

    # The combinational cells behind a bit, in an order in which every cell follows its drivers.
    def cone(self, bit, cells, leaves):
        if self.leaf(bit) is not None:
            leaves.add(self.leaf(bit))
            return
        name, pin = self.driver[bit]
        if name in cells:
            return
        for input_pin in self.input_pins(name):
            self.cone(self.cells[name]["connections"][input_pin][0], cells, leaves)
        cells[name] = None

    # The roots: every input pin of a sequential cell and every output port bit.
    def roots(self):
        found = {}
        for name, cell in self.cells.items():
            if self.sequential(name):
                for pin in self.input_pins(name):
                    bits = cell["connections"][pin]
                    for index, bit in enumerate(bits):
                        found[f"{name}/{pin}" if len(bits) == 1 else f"{name}/{pin}[{index}]"] = bit
        for label, bit in self.outputs.items():
            found[f"port:{label}"] = bit
        return found

    def evaluate(self, bit, values, functions, cache):
        if bit in cache:
            return cache[bit]
        leaf = self.leaf(bit)
        if leaf is not None:
            result = values[leaf]
        else:
            name, pin = self.driver[bit]
            cell = self.cells[name]
            inputs = {p: self.evaluate(cell["connections"][p][0], values, functions, cache) for p in self.input_pins(name)}
            if (cell["type"], pin) not in functions:
                fail(f"no Liberty function for {cell['type']} pin {pin}")
            result = eval(functions[(cell["type"], pin)], {"v": inputs})
        cache[bit] = result
        return result


# Bit-parallel simulation: exhaustive over few leaves, else random patterns. A difference is always real; an
# equality over random patterns is confirmed by the sign-off proof of the final netlist.
def same_function(old, new, old_bit, new_bit, functions):
    leaves = set()
    old.cone(old_bit, {}, leaves)
    new.cone(new_bit, {}, leaves)
    leaves = sorted(leaves)
    count = len(leaves)
    if count <= EXHAUSTIVE_LEAVES:
        width = 1 << count
        values = {}
        for index, leaf in enumerate(leaves):
            half = 1 << index
            period = ((1 << half) - 1) << half
            values[leaf] = period * (((1 << width) - 1) // ((1 << (2 * half)) - 1))
    else:
        width = RANDOM_PATTERNS
        generator = random.Random(1)
        values = {leaf: generator.getrandbits(width) for leaf in leaves}
    mask = (1 << width) - 1
    for leaf in leaves:
        if leaf == "const:1":
            values[leaf] = mask
        elif leaf.startswith("const:"):
            values[leaf] = 0
    old_value = old.evaluate(old_bit, values, functions, {}) & mask
    new_value = new.evaluate(new_bit, values, functions, {}) & mask
    return old_value == new_value


# CHANGED ROOTS
functions = read_functions(setting("SEQ_LIBS").split() + setting("LOGIC_LIBS").split())
old = Netlist(setting("ECO_OLD_NETLIST"))
new = Netlist(setting("ECO_NEW_NETLIST"))
old_roots = old.roots()
new_roots = new.roots()
if set(old_roots) != set(new_roots):
    fail(f"the netlists differ in registers or ports: {sorted(set(old_roots) ^ set(new_roots))[:10]}")
restructured = 0
changed = []
for root in sorted(new_roots):
    if old.signature(old_roots[root]) == new.signature(new_roots[root]):
        continue
    restructured += 1
    if not same_function(old, new, old_roots[root], new_roots[root], functions):
        changed.append(root)
print(f"ECO roots: {len(new_roots)} compared, {restructured} restructured by synthesis, {len(changed)} changed")
for root in changed:
    print(f"ECO changed root: {root}")
if not changed:
    fail("the patched RTL changes no register input or output port")
if any(root.startswith("port:") for root in changed):
    fail("a changed output port is driven by logic; the script copies register input cones only")

# START DATABASE
tech = Tech()
design = Design(tech)
design.evalTclString(f"set_thread_count {setting('THREADS')}")
for path in setting("SEQ_LIBS").split() + setting("LOGIC_LIBS").split() + [setting("MACRO_LIB")]:
    design.evalTclString(f"read_liberty {path}")
design.readDb(start)
block = design.getBlock()
db = block.getDataBase()
design.evalTclString(f"source {setting('PLATFORM_DIR')}/setRC.tcl")
design.evalTclString(f"set_routing_layers -signal {setting('MIN_ROUTING_LAYER')}-{setting('MAX_ROUTING_LAYER')} "
                     f"-clock {setting('MIN_CLOCK_LAYER')}-{setting('MAX_ROUTING_LAYER')}")
design.evalTclString("global_route -start_incremental")
start_insts = {inst.getName(): inst for inst in block.getInsts()}


def master(name):
    found = db.findMaster(name)
    if found is None:
        fail(f"no master {name} in the database")
    return found


# The database escapes the brackets of names below a hierarchy level.
def find_inst(name):
    inst = block.findInst(name)
    if inst is None:
        inst = block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
    return inst


def driven_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


# A leaf's net in the database. An input port's net is taken behind its port buffer and any hold buffers that
# the flow put in front of it, so that the port keeps them.
def leaf_net(leaf):
    kind, _, name = leaf.partition(":")
    if kind == "port":
        bterm = block.findBTerm(name)
        if bterm is None:
            fail(f"port {name} is not in the database")
        net = bterm.getNet()
        while True:
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            if len(loads) != 1 or not re.match(r"(BUF|HB)", loads[0].getInst().getMaster().getName()):
                return net
            net = driven_net(loads[0].getInst())
    if kind == "reg":
        instance, _, pin = name.rpartition("/")
        inst = find_inst(instance)
        if inst is None:
            fail(f"register {instance} is not in the database")
        iterm = inst.findITerm(pin)
        if iterm is None or iterm.getNet() is None:
            fail(f"register {instance} has no connected pin {pin}")
        return iterm.getNet()
    fail(f"leaf {leaf} is a constant; the new cone should hold a tie cell")


# CONE COPY
# Every changed root gets its whole new cone, so no old gate is shared with the new logic.
added = []
old_nets = []
count = 0
for root in changed:
    register, _, pin = root.rpartition("/")
    cells = {}
    new.cone(new_roots[root], cells, set())
    nets = {}

    def net_for(bit):
        global count
        leaf = new.leaf(bit)
        if leaf is not None:
            return leaf_net(leaf)
        if bit not in nets:
            count += 1
            nets[bit] = odb.dbNet_create(block, f"eco1_net_{count}")
        return nets[bit]

    for name in cells:
        cell = new.cells[name]
        count += 1
        inst = odb.dbInst_create(block, master(cell["type"]), f"eco1_{count}")
        added.append(inst)
        for cell_pin, bits in cell["connections"].items():
            inst.findITerm(cell_pin).connect(net_for(bits[0]))
    inst = find_inst(register)
    if inst is None:
        fail(f"register {register} is not in the database")
    iterm = inst.findITerm(pin)
    old_nets.append(iterm.getNet())
    iterm.disconnect()
    iterm.connect(net_for(new_roots[root]))
    print(f"ECO cone {root}: {len(cells)} cells")

# SWEEP
# Gates whose outputs no longer reach a load go, back to the first gate that still drives one.
swept = []
pending = list(old_nets)
while pending:
    net = pending.pop()
    if net is None or net.isSpecial():
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if loads or net.getBTerms():
        continue
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
    for inst in drivers:
        if SEQUENTIAL.match(inst.getMaster().getName()) or inst.getMaster().isBlock():
            fail(f"the sweep reached register or macro {inst.getName()}")
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        if any(other != net and other.getITerms() for other in outputs):
            continue
        inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        swept.append(inst.getName())
        odb.dbInst_destroy(inst)
        pending.extend(inputs)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    odb.dbNet_destroy(net)
print(f"ECO sweep: {len(swept)} cells removed")
with open(f"{build}/eco_cones.txt", "w") as file:
    for root in changed:
        file.write(f"changed {root}\n")
    for inst in added:
        file.write(f"added {inst.getName()} {inst.getMaster().getName()}\n")
    for name in sorted(swept):
        file.write(f"swept {name}\n")

# PLACEMENT
# Each new cell starts at the mean of the pins it connects to, over a few rounds, so that cells between new
# cells follow their neighbours. Every start cell is locked while the legalizer places the new ones.
placed = {}
for inst in added:
    placed[inst.getName()] = None
for _ in range(8):
    for inst in added:
        xs = []
        ys = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial():
                continue
            for other in net.getITerms():
                neighbour = other.getInst()
                if neighbour.getName() == inst.getName():
                    continue
                if neighbour.getName() in placed:
                    if placed[neighbour.getName()] is not None:
                        xs.append(placed[neighbour.getName()][0])
                        ys.append(placed[neighbour.getName()][1])
                else:
                    box = neighbour.getBBox()
                    xs.append((box.xMin() + box.xMax()) // 2)
                    ys.append((box.yMin() + box.yMax()) // 2)
        if xs:
            placed[inst.getName()] = (sum(xs) // len(xs), sum(ys) // len(ys))
for inst in added:
    if placed[inst.getName()] is None:
        fail(f"new cell {inst.getName()} has no placed neighbour")
    inst.setLocation(*placed[inst.getName()])
    inst.setPlacementStatus("PLACED")
# Only the fill and decaps around the new cells come out, so that the router meets new fill in those windows
# alone.
window = int(FILL_WINDOW_UM * block.getDbUnitsPerMicron())
removed_fill = 0
for inst in list(block.getInsts()):
    if inst.getMaster().getType() != "CORE_SPACER":
        continue
    box = inst.getBBox()
    for x, y in placed.values():
        if box.xMax() > x - window and box.xMin() < x + window and box.yMax() > y - window and box.yMin() < y + window:
            odb.dbInst_destroy(inst)
            removed_fill += 1
            break
print(f"ECO fill: {removed_fill} fill and decap cells removed around the new cells")
locked = []
for inst in block.getInsts():
    if inst.getPlacementStatus() == "PLACED" and inst.getName() not in placed:
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
padding = setting("CELL_PADDING")
design.evalTclString(f"set_placement_padding -global -left {padding} -right {padding}")
design.evalTclString("detailed_placement")
design.evalTclString("set_placement_padding -global -left 0 -right 0")
for inst in locked:
    inst.setPlacementStatus("PLACED")
design.evalTclString("check_placement -verbose")
dbu = block.getDbUnitsPerMicron()
for inst in added:
    x, y = inst.getLocation()
    wanted = placed[inst.getName()]
    distance = (abs(x - wanted[0]) + abs(y - wanted[1])) / dbu
    print(f"ECO placed {inst.getName()} {inst.getMaster().getName()} at ({x / dbu:.2f}, {y / dbu:.2f}), "
          f"{distance:.2f} um from its pins' mean")

# ROUTING
# The global router reroutes the nets that it finds changed; the leaf and root nets lose their wires here.
design.evalTclString("global_route -end_incremental")
touched = set()
for inst in added:
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and not iterm.getNet().isSpecial():
            touched.add(iterm.getNet().getName())
for name in sorted(touched):
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
design.evalTclString(f"filler_placement {{{setting('FILL_CELLS')}}}")
design.evalTclString("check_placement -verbose")
design.evalTclString("global_connect")
design.evalTclString(f"detailed_route -output_drc {build}/eco_cones_drc.rpt -verbose 1")
violations = int(design.evalTclString("detailed_route_num_drvs") or 0)
print(f"ECO route: {len(touched)} nets touched, {violations} router violations")
if violations:
    fail(f"the cone route ends with {violations} violations")
design.writeDb(f"{build}/5_2_detail_route.odb")
print(f"ECO summary: {len(changed)} roots, {len(added)} cells added, {len(swept)} swept, {len(touched)} nets rerouted")
