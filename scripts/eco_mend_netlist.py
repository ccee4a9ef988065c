import argparse
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--tables", type=int, required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--module", default="vbp_eco_write_enable")
arguments = parser.parse_args()


def fail(message):
    print(f"ECO NETLIST ERROR: {message}")
    sys.exit(1)


tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
instances = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}

# UPDATE REGISTER BITS
# Bits of the held updates as packed in vbp_pkg: the chooser update without its enable, then one table update
# of 40 bits a table, branch 0 in the low bits of each.
CHOOSER = "u_train.chooser_update[{}]$_DFF_P_"
TABLE = "u_train.table_update[{}]$_DFF_P_"
TABLE_WIDTH = 40
BRANCH_WIDTH = 9

muxes = []
muxes.append(("chooser_counter_0", CHOOSER.format(0), CHOOSER.format(8), CHOOSER.format(2)))
muxes.append(("chooser_counter_1", CHOOSER.format(1), CHOOSER.format(9), CHOOSER.format(2)))
for table in range(arguments.tables):
    base = TABLE_WIDTH * table
    for bit in range(3):
        muxes.append((f"table_{table + 1}_counter_{bit}", TABLE.format(base + 1 + bit),
                      TABLE.format(base + BRANCH_WIDTH + 1 + bit), TABLE.format(base + 5)))
    muxes.append((f"table_{table + 1}_useful", TABLE.format(base), TABLE.format(base + BRANCH_WIDTH),
                  TABLE.format(base + 4)))


def output_pin(name):
    inst = instances.get(name)
    if inst is None:
        fail(f"the base has no register {name}")
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(outputs) != 1 or outputs[0].getNet() is None:
        fail(f"{name} ({inst.getMaster().getName()}) has no single connected output")
    return outputs[0]


def inverted(iterm):
    return iterm.getMTerm().getName() == "QN"


def pin_spec(iterm):
    return f"{iterm.getInst().getName().replace(chr(92), '')}/{iterm.getMTerm().getName()}"


def wire_layers(net):
    layers = set()
    wire = net.getWire()
    if wire is None:
        return layers
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            break
        if decoder.getLayer() is not None:
            layers.add(decoder.getLayer().getName())
    return layers


# LOADS
# A register feeds its logic and the next register of its scan chain, often through one inverter or buffer
# that stands by the logic. The change taps and takes the net that the logic reads, behind any such chain of
# single repeaters, so that the long wire from the register stays as it is.
REPEATER = re.compile(r"^(INV|BUF|HB)")


# Hold buffers on the way to the next scan input stay on the register too.
def scan_ends(iterm):
    if iterm.getMTerm().getName() == "SI":
        return {"scan"}
    master = iterm.getInst().getMaster().getName()
    if not REPEATER.match(master):
        return {"logic"}
    ends = set()
    for output in iterm.getInst().getITerms():
        if output.isOutputSignal() and output.getNet() is not None:
            for load in output.getNet().getITerms():
                if load.isInputSignal():
                    ends |= scan_ends(load)
    return ends or {"logic"}


def logic_loads(net, name):
    loads = []
    for load in net.getITerms():
        if not load.isInputSignal():
            continue
        master = load.getInst().getMaster().getName()
        ends = scan_ends(load)
        if ends == {"scan"}:
            continue
        if len(ends) > 1:
            fail(f"{pin_spec(load)} on the net of {name} leads to both logic and a scan input")
        if master.startswith(("SDF", "DFF", "ICG", "fakeregfile")):
            fail(f"{name} feeds {pin_spec(load)} ({master}), which is not logic of the write expansion")
        loads.append(load)
    if not loads:
        fail(f"{name} drives no logic")
    return loads


# Where the chain ends on an inverter, its input net carries the other polarity at the same place.
def local_driver(name, other=False):
    driver = output_pin(name)
    flips = inverted(driver)
    before = None
    while True:
        loads = logic_loads(driver.getNet(), name)
        master = loads[0].getInst().getMaster().getName()
        if len(loads) != 1 or not REPEATER.match(master):
            return (driver, flips, loads) if not other else before
        outputs = [iterm for iterm in loads[0].getInst().getITerms() if iterm.isOutputSignal()]
        before = driver if master.startswith("INV") else None
        driver = outputs[0]
        flips ^= master.startswith("INV")


ports = []
cells = []
wires = []
report = []
inputs = {}


def tap(name, other=False):
    key = (name, other)
    if key not in inputs:
        if other:
            iterm = local_driver(name, other=True)
            flips = not local_driver(name)[1]
        else:
            iterm, flips, _ = local_driver(name)
        port = re.sub(r"\W+", "_", re.sub(r"^u_train\.|\$_DFF_P_$", "", name)).strip("_")
        port = f"{port}_{'n' if flips else 'p'}"
        inputs[key] = (port, flips)
        ports.append(f'  (* tap = "{pin_spec(iterm)}" *)\n  input  {port},')
        layers = sorted(wire_layers(iterm.getNet()))
        report.append(f"ECO NETLIST tap {pin_spec(iterm)} on {iterm.getNet().getName()} "
                      f"({len(iterm.getNet().getITerms()) - 1} loads, layers {' '.join(layers) or 'none'})")
    return inputs[key]


# MUXES
# Each branch-0 bit is replaced at its loads by (select ? branch 0 : branch 1), in the polarity of the register
# output that the loads see. An AOI22 or OAI22 gives the inverse of the mux of its data inputs, so one inverter
# follows it unless the data come in the other polarity.
selects = {}
for index, (label, first, second, select) in enumerate(muxes):
    first_port, first_inverted = tap(first)
    second_port, second_inverted = tap(second)
    select_port, select_inverted = tap(select)
    if first_inverted != second_inverted:
        flipped = second_port[:-1] + ("p" if second_inverted else "n")
        wires.append(flipped)
        cells.append(f"  INVx1_ASAP7_75t_L eco_{flipped} (.A({second_port}), .Y({flipped}));")
        second_port = flipped
    if select not in selects:
        if local_driver(select, other=True) is not None:
            other, _ = tap(select, other=True)
        else:
            other = select_port[:-1] + ("p" if select_inverted else "n")
            wires.append(other)
            cells.append(f"  INVx1_ASAP7_75t_L eco_{other} (.A({select_port}), .Y({other}));")
        selects[select] = (select_port, other) if not select_inverted else (other, select_port)
    select_true, select_false = selects[select]
    iterm, _, loads = local_driver(first)
    output = f"{label}_{'n' if first_inverted else 'p'}"
    inverse = f"{label}_{'p' if first_inverted else 'n'}"
    wires.append(inverse)
    if index % 2 == 0:
        cells.append(f"  AOI22x1_ASAP7_75t_L eco_{label} (.A1({select_true}), .A2({first_port}), "
                     f".B1({select_false}), .B2({second_port}), .Y({inverse}));")
    else:
        cells.append(f"  OAI22x1_ASAP7_75t_L eco_{label} (.A1({select_false}), .A2({first_port}), "
                     f".B1({select_true}), .B2({second_port}), .Y({inverse}));")
    cells.append(f"  INVx1_ASAP7_75t_L eco_{label}_out (.A({inverse}), .Y({output}));")
    takes = ",".join(pin_spec(load) for load in loads)
    ports.append(f'  (* takes = "{takes}", was = "{pin_spec(iterm)}" *)\n  output {output},')
    report.append(f"ECO NETLIST mux {label}: {len(loads)} loads taken from {iterm.getNet().getName()} "
                  f"({', '.join(sorted(set(load.getInst().getMaster().getName() for load in loads)))})")

ports[-1] = ports[-1].rstrip(",")
with open(arguments.output, "w") as file:
    file.write(f"// Generated by scripts/eco_mend_netlist.py from {arguments.database}; make writes it again and\n"
               f"// stops where it differs.\n")
    file.write(f"module {arguments.module} (\n")
    file.write("\n".join(ports) + "\n);\n\n")
    file.write("".join(f"  wire {name};\n" for name in wires) + "\n")
    file.write("\n".join(cells) + "\n\nendmodule\n")
print("\n".join(report))
print(f"ECO NETLIST {len(muxes)} muxes, {len(selects)} selects, {len(cells)} gates, {len(inputs)} taps")
