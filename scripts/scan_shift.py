#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
os.chdir(root)
# CHECK_BUILD and CHECK_WORK point the check at another build, such as an ECO's.
build = Path(os.environ.get("CHECK_BUILD", "build/vbp"))
work = Path(os.environ.get("CHECK_WORK", "build/checks")) / "scan"
chain_count = 12
library_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--odb", help="scan-stitched database, instead of the flow's newest")
parser.add_argument("--netlist", help="scan-stitched Verilog netlist, instead of a database")
parser.add_argument("--chains", default="build/vbp/scan_chains.txt", help="chain order written by the scan step")
arguments = parser.parse_args()
work.mkdir(parents=True, exist_ok=True)
run = work / ("case" if arguments.netlist else "design")
run.mkdir(exist_ok=True)

# NETLIST
# The newest stitched database of the flow is written out as Verilog; the unstitched one is never used.
if arguments.netlist:
    netlist = Path(arguments.netlist)
else:
    if arguments.odb:
        database = Path(arguments.odb)
    else:
        stages = sorted(path for path in build.glob("[3-6]_*.odb")
                        if "unstitched" not in path.name and path.name >= "3_1")
        if not stages:
            fail(f"no database from global placement or later in {build}")
        database = stages[-1]
    if not database.is_file():
        fail(f"{database} is missing")
    netlist = run / "vbp.v"
    command = f"read_db {database}\nwrite_verilog {netlist}\n"
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "2"], input=command, text=True,
                            capture_output=True)
    if result.returncode != 0 or not netlist.is_file() or netlist.stat().st_mtime < database.stat().st_mtime:
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail(f"openroad could not write the netlist of {database}")
    print(f"SCAN netlist of {database}")
if not netlist.is_file():
    fail(f"{netlist} is missing")

# CHAIN ORDER
chains = []
chain_path = Path(arguments.chains)
if not chain_path.is_file():
    fail(f"{chain_path} is missing")
for number, line in enumerate(chain_path.read_text().splitlines(), 1):
    header = re.fullmatch(r"chain (\d+) (clk_core|hclk) (\d+)", line)
    if header:
        chains.append({"index": int(header.group(1)), "domain": header.group(2), "length": int(header.group(3)),
                       "flops": []})
    elif re.fullmatch(r"  \S+", line) and chains:
        chains[-1]["flops"].append(line.strip().replace("\\", ""))
    else:
        fail(f"{chain_path}:{number} is not parsed: {line!r}")
if [chain["index"] for chain in chains] != list(range(chain_count)):
    fail(f"{chain_path} lists chains {[chain['index'] for chain in chains]}, not 0 to {chain_count - 1}")
for chain in chains:
    if len(chain["flops"]) != chain["length"]:
        fail(f"chain {chain['index']} is listed with {len(chain['flops'])} flops but a length of {chain['length']}")

# CELL MODELS
# Yosys writes every cell of the kit's Liberty as a model, except the clock gates.
cell_models = work / "cells.v"
if not cell_models.is_file():
    libraries = [str(path) for flavour in ("LVT", "RVT", "SLVT")
                 for path in sorted(library_dir.glob(f"asap7sc7p5t_*_{flavour}_SS_nldm_*"))
                 if re.match(r"asap7sc7p5t_(SEQ|INVBUF|AO|OA|SIMPLE)_", path.name)]
    if len(libraries) != 15:
        fail(f"found {len(libraries)} of the 15 Liberty files in {library_dir}")
    result = subprocess.run(["yosys", "-q", "-p",
                             f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {cell_models}.new"],
                            text=True, capture_output=True)
    if result.returncode != 0:
        print(result.stderr[-2000:])
        fail("yosys could not write the cell models")
    os.replace(f"{cell_models}.new", cell_models)

directions = {}
for source in (cell_models, Path("tb/icg_model.v"), Path("tb/fakeregfile_128x64.sv")):
    for body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", source.read_text(), re.S):
        directions[body[0]] = {pin: kind for kind, pin in re.findall(r"\b(input|output)\b[^;,)]*?(\w+)\s*[;,)]", body[1])}

# NETLIST PARSE
token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\[\d+:\d+\]|[(){},.;=]")
text = re.sub(r"/\*.*?\*/|//[^\n]*", "", netlist.read_text(), flags=re.S)
module = re.search(r"\bmodule\s+vbp\b(.*?)\bendmodule", text, re.S)
if module is None:
    fail(f"{netlist} has no module vbp")
statements = []
current = []
for token in token_pattern.findall(module.group(1)):
    if token == ";":
        statements.append(current)
        current = []
    else:
        current.append(token.lstrip("\\"))

ports = {}
masters = {}
pins = {}
aliases = {}
for statement in statements[1:]:
    if not statement:
        continue
    if statement[0] in ("input", "output", "inout", "wire"):
        width = next((re.fullmatch(r"\[(\d+):(\d+)\]", item) for item in statement if item.startswith("[")), None)
        names = [item for item in statement[1:] if re.fullmatch(r"[^\[\],]\S*", item)]
        for name in names:
            bits = [name] if width is None else [f"{name}[{i}]" for i in range(int(width.group(2)), int(width.group(1)) + 1)]
            if statement[0] != "wire":
                for bit in bits:
                    ports[bit] = statement[0]
        continue
    if statement[0] == "assign":
        if len(statement) != 4 or statement[2] != "=":
            fail(f"assign not parsed: {' '.join(statement)}")
        aliases[statement[1]] = statement[3]
        continue
    if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
        fail(f"statement not parsed: {' '.join(statement[:8])}")
    master, name = statement[0], statement[1]
    masters[name] = master
    connections = {}
    position = 3
    while position < len(statement) - 1:
        if statement[position] == ",":
            position += 1
            continue
        if statement[position] != "." or statement[position + 2] != "(":
            fail(f"connection of {name} not parsed: {' '.join(statement[position:position + 6])}")
        pin = statement[position + 1]
        depth = 0
        nets = []
        position += 2
        while True:
            item = statement[position]
            if item == "(":
                depth += 1
            elif item == ")":
                depth -= 1
                if depth == 0:
                    break
            elif item not in "{},":
                nets.append(item)
            position += 1
        position += 1
        connections[pin] = nets
    pins[name] = connections

# MODELS LEFT OUT
# Clock gates take the latch model and cells without a pin an empty module. Macros have the project's model.
extra = []
for master in sorted(set(masters.values()) - set(directions)):
    if master.startswith("ICG"):
        directions[master] = directions["ICGx1_ASAP7_75t_R"]
        extra.append(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                     f"  ICGx1_ASAP7_75t_R u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n")
    elif all(not pins[name] for name in masters if masters[name] == master):
        extra.append(f"module {master};\nendmodule\n")
    else:
        fail(f"no model for {master}")
(run / "models.v").write_text("\n".join(extra))


def resolve(net):
    for _ in range(16):
        if net not in aliases:
            return net
        net = aliases[net]
    return net


drivers = {}
loads = {}
for name, connections in pins.items():
    kinds = directions.get(masters[name], {})
    for pin, nets in connections.items():
        if len(nets) != 1:
            continue
        net = resolve(nets[0])
        if kinds.get(pin) == "output":
            drivers[net] = (name, pin)
        elif kinds.get(pin) == "input":
            loads.setdefault(net, []).append((name, pin))


def single(name, pin):
    nets = pins[name].get(pin, [])
    return resolve(nets[0]) if len(nets) == 1 else None


def is_scan_flop(name):
    return masters[name].startswith("SDFH")


def is_buffer(name):
    return re.match(r"(BUF|HB)", masters[name]) is not None


def is_inverter(name):
    return re.match(r"(INV|CKINV)", masters[name]) is not None


# CLOCK DOMAINS
# A flop's domain is the port that its clock reaches through clock gates, buffers and inverters.
def clock_domain(name):
    net = single(name, "CLK")
    for _ in range(64):
        if net is None:
            return None
        if ports.get(net) == "input":
            return net
        driver = drivers.get(net)
        if driver is None:
            return None
        if masters[driver[0]].startswith("ICG"):
            net = single(driver[0], "CLK")
        elif is_buffer(driver[0]) or is_inverter(driver[0]):
            net = single(driver[0], "A")
        else:
            return None
    return None


# An output port that the netlist assigns from an inner net is found by that net.
output_ports = {resolve(port): port for port, direction in ports.items() if direction == "output"}


# CHAIN TRACE
# From each scan_in, through buffers and inverters, to the next stage's SI or to the chain's scan_out.
def next_targets(net):
    targets = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        net, inversions = pending.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        port = output_ports.get(net, net)
        if ports.get(port) == "output" and port.startswith("scan_out["):
            targets.append(("port", port, inversions))
        for name, pin in loads.get(net, []):
            if is_scan_flop(name) and pin == "SI":
                targets.append(("flop", name, inversions))
            elif is_buffer(name) and pin == "A":
                pending.append((single(name, "Y"), inversions))
            elif is_inverter(name) and pin == "A":
                pending.append((single(name, "Y"), inversions + 1))
    return targets


problems = []
for chain in chains:
    index = chain["index"]
    net = f"scan_in[{index}]"
    traced = []
    inverters = 0
    while True:
        targets = next_targets(net)
        if len(targets) != 1:
            where = f"after {traced[-1]}" if traced else f"at scan_in[{index}]"
            problems.append(f"chain {index} splits or breaks {where}: {[target[1] for target in targets]}")
            break
        kind, name, inversions = targets[0]
        inverters += inversions
        if kind == "port":
            if name != f"scan_out[{index}]":
                problems.append(f"chain {index} reaches {name}")
            break
        if name in traced:
            problems.append(f"chain {index} loops at {name}")
            break
        traced.append(name)
        net = single(name, "QN")
    domains = {clock_domain(name) for name in traced}
    if domains != {chain["domain"]}:
        problems.append(f"chain {index} holds flops of {sorted(str(domain) for domain in domains)}, "
                        f"not only {chain['domain']}")
    if traced and re.search(r"sync[\w\[\]]*\.stage1\b", traced[-1]):
        problems.append(f"chain {index} ends on the synchronizer first stage {traced[-1]}")
    if traced != chain["flops"]:
        problems.append(f"chain {index} differs from {chain_path}: {len(traced)} stages in the netlist, "
                        f"{chain['length']} listed")
    if inverters:
        problems.append(f"chain {index} has {inverters} inverters between its stages")
    print(f"SCAN chain {index}: {len(traced)} stages traced, {chain['domain']}, "
          f"last {traced[-1] if traced else 'none'}")
# Spare flops of a base for metal-only changes stay off the chains until a change uses one.
unchained = {name for name in masters if is_scan_flop(name)} - {name for chain in chains for name in chain["flops"]}
spares = {name for name in unchained if name.startswith("spare_")}
if spares:
    print(f"SCAN {len(spares)} spare flops are on no chain, as planned")
unchained -= spares
if unchained:
    problems.append(f"{len(unchained)} scan flops are on no chain, for example {sorted(unchained)[0]}")

# SIMULATION
# Lengths come from the chain order, so a stitch that differs from it fails here too.
words = [f"{chain['length']:08x}\n{chain['length'] % 2:08x}\n" for chain in chains]
(run / "chains.hex").write_text("".join(words))
compile_log = run / "compile.log"
command = ["iverilog", "-g2012", "-o", str(run / "scan.vvp"), "-s", "vbp_scan_tb", str(cell_models),
           str(run / "models.v"), "tb/icg_model.v", "tb/fakeregfile_128x64.sv", str(netlist), "tb/vbp_scan_tb.sv"]
result = subprocess.run(command, text=True, capture_output=True)
compile_log.write_text(result.stdout + result.stderr)
if result.returncode != 0:
    print("\n".join(line for line in (result.stdout + result.stderr).splitlines() if "warning" not in line)[:3000])
    fail("iverilog stopped")
try:
    result = subprocess.run(["vvp", "-n", str(run / "scan.vvp"), f"+chains={run / 'chains.hex'}"], text=True,
                            capture_output=True, timeout=1800)
except subprocess.TimeoutExpired:
    fail("the shift simulation ran past 30 minutes")
(run / "scan.log").write_text(result.stdout + result.stderr)
lines = [line for line in result.stdout.splitlines() if line.startswith("SCAN")]
print("\n".join(lines))
for problem in problems:
    print(f"SCAN ERROR: {problem}")
if result.returncode != 0 or not lines or lines[-1] != "SCAN PASS":
    fail(f"the shift simulation did not pass, see {run / 'scan.log'}")
if problems:
    fail(f"{len(problems)} chain faults in {netlist}")
print(f"SCAN PASS: {chain_count} chains, {sum(chain['length'] for chain in chains)} stages")
