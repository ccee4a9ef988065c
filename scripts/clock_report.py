#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
os.chdir(root)
# CHECK_BUILD and CHECK_WORK point the check at another build, such as an ECO's.
build = Path(os.environ.get("CHECK_BUILD", "build/vbp"))
work = Path(os.environ.get("CHECK_WORK", "build/checks")) / "clock"
corners = ("SS", "FF")
clocks = ("clk_core", "hclk")
insertion_limit_ps = 350.0
skew_limit_ps = 80.0
# The register file's view states no internal clock delay, so its clock pins count with none.
macro_internal_ps = 0.0
misses = []


def fail(message):
    print(f"CLOCK_REPORT FAIL: {message}")
    sys.exit(1)


def miss(message):
    print(f"MISS {message}")
    misses.append(message)


parser = argparse.ArgumentParser()
parser.add_argument("--odb", help="database after the clock tree, instead of the flow's newest")
parser.add_argument("--reports", help="folder with SS.txt and FF.txt from an earlier run, judged without openroad")
arguments = parser.parse_args()
work.mkdir(parents=True, exist_ok=True)

# MEASUREMENT
# One openroad session a corner writes one line a sink and a line a macro input.
if arguments.reports:
    report_dir = Path(arguments.reports)
else:
    report_dir = work
    if arguments.odb:
        database = Path(arguments.odb)
    else:
        stages = sorted(build.glob("[4-6]_*.odb"))
        if not stages:
            fail(f"no database after the clock tree in {build}")
        database = stages[-1]
    if not database.is_file():
        fail(f"{database} is missing")
    design = json.load(open("design.json"))
    environment = dict(os.environ)
    environment.setdefault("PLATFORM_DIR", f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/asap7")
    environment["MACRO"] = design["macros"][0]
    environment["FUNC_SDC"] = design["flow"]["sdc"][0]
    environment["CLOCK_DATABASE"] = str(database)
    spefs = sorted((build / "views").glob("*.spef"))
    for corner in corners:
        # A SPEF older than the database describes other wires and is left out.
        matching = [path for path in spefs if corner.lower() in path.name.lower()] or spefs
        current = [path for path in matching if path.stat().st_mtime >= database.stat().st_mtime]
        environment["CLOCK_SPEF"] = str(current[0]) if len(current) == 1 else ""
        environment["CLOCK_CORNER"] = corner
        environment["CLOCK_REPORT"] = str(work / f"{corner}.txt")
        (work / f"{corner}.txt").unlink(missing_ok=True)
        with open(work / f"{corner}.log", "w") as log:
            try:
                result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "2", "scripts/clock_report.tcl"],
                                        env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
            except subprocess.TimeoutExpired:
                fail(f"openroad ran past an hour at {corner}")
        if result.returncode != 0:
            print("".join(open(work / f"{corner}.log").readlines()[-10:]))
            fail(f"openroad stopped at {corner}, see {work / corner}.log")

# REPORTS
sinks = {}
holds = {}
untimed = {}
for corner in corners:
    path = report_dir / f"{corner}.txt"
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith(f"REPORT {corner} ") or not re.fullmatch(r"END \d+ macros", lines[-1]):
        fail(f"{path} is incomplete")
    print(f"CLOCK {corner}: {lines[0].split(' ', 2)[2]}")
    sinks[corner] = {}
    holds[corner] = {}
    untimed[corner] = []
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split()
        try:
            if fields[0] == "SINK" and len(fields) == 6 and fields[1] in clocks and fields[2] in ("flop", "macro"):
                late, early = float(fields[4]), float(fields[5])
                if not (math.isfinite(late) and math.isfinite(early)):
                    raise ValueError
                sinks[corner][fields[3]] = (fields[1], fields[2], late, early)
            elif fields[0] == "HOLD" and len(fields) == 4 and fields[3] == "INF":
                untimed[corner].append((fields[1], fields[2]))
            elif fields[0] == "HOLD" and len(fields) == 4:
                slack = float(fields[3])
                if not math.isfinite(slack):
                    raise ValueError
                holds[corner][(fields[1], fields[2])] = slack
            elif fields[0] == "UNCLOCKED":
                miss(f"{corner}: {fields[1]} has no single propagated clock ({' '.join(fields[2:]) or 'none'})")
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{path}:{number} is not parsed: {line!r}")
if set(sinks["SS"]) != set(sinks["FF"]):
    miss("the corners list different sinks")

# INSERTION AND SKEW
# A sink's arrival is taken midway between early and late, which removes the 5% derates of the constraints.
def arrival(times):
    return (times[2] + times[3]) / 2


for corner in corners:
    for clock in clocks:
        flops = [arrival(times) for times in sinks[corner].values() if times[0] == clock and times[1] == "flop"]
        macros = [arrival(times) + macro_internal_ps for times in sinks[corner].values()
                  if times[0] == clock and times[1] == "macro"]
        if not flops:
            miss(f"{corner} {clock}: no flop clock pins")
            continue
        if clock == "clk_core" and not macros:
            miss(f"{corner} {clock}: no macro clock pins")
        arrivals = flops + macros
        insertion = max(arrivals)
        skew = max(arrivals) - min(arrivals)
        latest = max(times[2] for times in sinks[corner].values() if times[0] == clock)
        note = ", an estimate with no internal macro delay" if macros else ""
        print(f"CLOCK {corner} {clock}: {len(flops)} flops at {min(flops):.1f} to {max(flops):.1f} ps, "
              + (f"{len(macros)} macro clock pins at {min(macros):.1f} to {max(macros):.1f} ps, " if macros else "")
              + f"insertion {insertion:.1f} ps (limit {insertion_limit_ps:.0f}, late {latest:.1f}), "
              f"skew {skew:.1f} ps (limit {skew_limit_ps:.0f}){note}")
        if insertion > insertion_limit_ps:
            miss(f"{corner} {clock}: insertion delay {insertion:.1f} ps over {insertion_limit_ps:.0f}")
        if skew > skew_limit_ps:
            miss(f"{corner} {clock}: skew {skew:.1f} ps over {skew_limit_ps:.0f}")

# MACRO CLOCK ARRIVALS
# The hand-off listing gives the arrival of the rising edge at every macro clock pin, midway between early and late.
listing = work / ("case" if arguments.reports else ".") / "macro_clock_arrival.txt"
listing.parent.mkdir(exist_ok=True)
rows = sorted(name for name, times in sinks["SS"].items() if times[1] == "macro")
with open(listing, "w") as output:
    output.write("instance pin ss_arrival_ps ff_arrival_ps\n")
    for name in rows:
        instance, pin = name.rsplit("/", 1)
        arrival_ff = arrival(sinks["FF"][name]) if name in sinks["FF"] else float("nan")
        output.write(f"{instance} {pin} {arrival(sinks['SS'][name]):.1f} {arrival_ff:.1f}\n")
print(f"CLOCK {len(rows)} macro clock pins listed in {listing}")

# MACRO INPUT HOLD AT FF
worst = {}
for (instance, pin), slack in holds["FF"].items():
    if instance not in worst or slack < worst[instance][1]:
        worst[instance] = (pin, slack)
if not worst:
    miss("FF: no macro input pins")
# A pin tied to a constant has no path and so no slack.
if untimed["FF"]:
    print(f"HOLD FF {len(untimed['FF'])} macro input pins have no timing path, for example "
          f"{'/'.join(untimed['FF'][0])}")
for instance, (pin, slack) in sorted(worst.items(), key=lambda item: item[1][1]):
    print(f"HOLD FF {instance}: worst {slack:.1f} ps at {pin}")
    if slack < 0:
        miss(f"FF hold {slack:.1f} ps at {instance}/{pin}")

if misses:
    fail(f"{len(misses)} misses")
print("CLOCK_REPORT PASS")
