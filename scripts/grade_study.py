import argparse
import collections
import os
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--grade", required=True)
parser.add_argument("--mode", default="func")
parser.add_argument("--corner", default="SS")
parser.add_argument("--margin-ps", type=float, default=150)
parser.add_argument("--work", required=True)
parser.add_argument("--threads", default="8")
arguments = parser.parse_args()

work = Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
name = f"{arguments.mode}_{arguments.corner}_{arguments.grade}"
listing = work / f"{name}.paths"
requests = work / f"{name}.requests"
libs = os.environ[f"{'VIEW_' if arguments.mode == 'shift' else ''}LIBS_{arguments.corner}"]
environment = dict(os.environ, STUDY_CORNER=arguments.corner, STUDY_MODE=arguments.mode, STUDY_LIBS=libs,
                   STUDY_DATABASE=arguments.database, STUDY_SPEF=arguments.spef, STUDY_ENDPOINTS=str(listing),
                   STUDY_MARGIN_PS=str(arguments.margin_ps), STUDY_PATHS=str(requests), VBP_GRADE=arguments.grade)


def run(log):
    requests.unlink(missing_ok=True) if log.endswith("list.log") else None
    with open(work / log, "w") as file:
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", arguments.threads,
                                 "scripts/grade_study.tcl"], env=environment, stdout=file, stderr=subprocess.STDOUT)
    text = (work / log).read_text()
    if result.returncode or "STUDY " not in text:
        sys.exit(f"STUDY ERROR: openroad failed, see {work / log}")
    return text


# CLASSES
# Each path takes the first class whose rule matches its start and end; clocks and ports come first.
TABLE = r"^g_table\[\d\]\.u_table\."
MACRO = r"\.u_macro/"
RULES = [
    ("crossings", lambda start, end, clocks: clocks[0] != clocks[1]),
    ("reset fan-out from core_rst_n", lambda start, end, clocks: start in ("core_rst_n", "hresetn")),
    ("port paths", lambda start, end, clocks: "/" not in end),
    ("event counters", lambda start, end, clocks: re.match(r"(u_counters\.)?(live_counts|counts)\[", end)),
    ("value feed into the history", lambda start, end, clocks: start.startswith(("value_", "u_history."))),
    ("retire to training and masked writes",
     lambda start, end, clocks: start.startswith(("retire_", "u_train.", "u_checkpoint.u_retire_copy"))
     or re.search(TABLE + r"(update|field_)", start)),
    ("checkpoint write data", lambda start, end, clocks: end.startswith("u_checkpoint.") and MACRO[1:] in end),
    ("history through the hashes to the macro address",
     lambda start, end, clocks: re.search(MACRO + "|u_read_gate", end)
     or re.search(TABLE + r"read_(tag|entry|bank)", end)),
    ("macro read to the tag compare", lambda start, end, clocks: re.search(MACRO, start + "/")),
    ("compare to select and the final registers",
     lambda start, end, clocks: re.search(TABLE, start) or start.startswith(("u_select.", "select_", "decide_",
                                                                               "u_chooser.", "compare_"))),
    ("port paths", lambda start, end, clocks: start in ports),
    ("configuration, status and AHB", lambda start, end, clocks: True),
]

text = run(f"{name}_list.log")
summary = re.search(r"^STUDY .*$", text, re.MULTILINE).group(0)
worst = {}
ports = set()
endpoints = collections.defaultdict(dict)
for line in listing.read_text().splitlines():
    fields = line.split()
    if len(fields) != 5:
        sys.exit(f"STUDY ERROR: unparsed line in {listing}: {line}")
    slack, start_clock, end_clock, start, end = float(fields[0]), fields[1], fields[2], fields[3], fields[4]
    start_name = start.rsplit("/", 1)[0]
    if "/" not in start:
        ports.add(start)
    group = next(label for label, rule in RULES if rule(start_name, end, (start_clock, end_clock)))
    endpoints[group][end] = min(slack, endpoints[group].get(end, slack))
    if group not in worst or slack < worst[group][0]:
        worst[group] = (slack, start, end)

# WORST PATHS
with open(requests, "w") as file:
    for group, (slack, start, end) in worst.items():
        file.write(f"{{{group}}} {{{start}}} {{{end}}}\n")
text = run(f"{name}_paths.log")


def breakdown(report):
    # Pin lines of the data path: an input pin's delay is wire, an output pin's is its cell's.
    parts = collections.Counter()
    stages = 0
    started = False
    for line in report.splitlines():
        if line.startswith("-----") and not started:
            started = True
            continue
        if not started:
            continue
        if "data arrival time" in line:
            break
        match = re.match(r"\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)", line)
        if not match:
            match = re.match(r"\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s*$", line)
            if match and "/" not in match.group(3):
                parts["input delay and port"] += float(match.group(1))
            continue
        delay, pin, cell = float(match.group(1)), match.group(3), match.group(4)
        if cell in ("in", "out"):
            parts["input delay and port"] += delay
        elif cell.startswith("fakeregfile"):
            parts["macro"] += delay
        elif pin.rsplit("/", 1)[-1] in ("Y", "QN", "Q", "GCLK", "CON", "SN", "YN", "YS", "YC", "CON"):
            parts["cells"] += delay
            stages += 1
        else:
            parts["wires"] += delay
    return stages, parts


reports = {match.group(1): match.group(2) for match in
           re.finditer(r"^STUDY PATH (.*?)\n(.*?)^STUDY END \1$", text, re.MULTILINE | re.DOTALL)}

# TABLE
print(summary)
print(f"{'class':50s} {'paths':>5s} {'ends<0':>6s} {'WNS ps':>7s} {'TNS ps':>8s}  worst path")
order = list(dict.fromkeys(label for label, _ in RULES))
for group in order:
    if group not in worst:
        print(f"{group:50s} {0:5d} {0:6d} {'>' + str(int(arguments.margin_ps)):>7s} {0:8.1f}")
        continue
    slacks = endpoints[group].values()
    failing = [slack for slack in slacks if slack < 0]
    stages, parts = breakdown(reports.get(group, ""))
    if group not in reports or not stages and "macro" not in parts:
        sys.exit(f"STUDY ERROR: no path report for {group}")
    slack, start, end = worst[group]
    print(f"{group:50s} {len(slacks):5d} {len(failing):6d} {slack:7.1f} {sum(failing):8.1f}  {start} -> {end}: "
          f"{stages} cells {parts['cells']:.0f} ps, wires {parts['wires']:.0f} ps, macro {parts['macro']:.0f} ps"
          + (f", input {parts['input delay and port']:.0f} ps" if parts["input delay and port"] else ""))
