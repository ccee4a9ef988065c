import collections
import os
import re
import sys

mode = os.environ["HANDOFF_MODE"]
corners = os.environ["HANDOFF_CORNERS"].split()
source = os.environ[mode.upper() + "_SDC"]
target = os.environ["HANDOFF_SDC"]
limit_ps = float(os.environ["HANDOFF_LIMIT_PS"])

# LATENCIES
# Each corner's file holds every register clock pin's latency (midway, early and late) and the mean that
# the sign-off command's sdc.tcl computes, in ps.
latency = collections.defaultdict(dict)
signoff_mean = {}
for corner in corners:
    path = os.environ["HANDOFF_LATENCIES"].replace("%", corner)
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if fields[:3] == ["pin", mode, corner] and len(fields) == 8:
                latency[fields[3], fields[7]][corner] = tuple(float(value) for value in fields[4:7])
            elif fields[:3] == ["mean", mode, corner] and len(fields) == 5:
                signoff_mean[fields[3], corner] = float(fields[4])
            else:
                sys.exit(f"{path}: unexpected line: {line.strip()}")

clocks = sorted({clock for clock, _ in signoff_mean})
if not clocks:
    sys.exit(f"no clock mean for {mode}")
pins = {clock: {pin: times for (name, pin), times in latency.items() if name == clock} for clock in clocks}
for clock in clocks:
    for corner in corners:
        values = [times[corner][0] for times in pins[clock].values() if corner in times]
        if not values or (clock, corner) not in signoff_mean:
            sys.exit(f"{clock} has no register latencies or no mean at {corner}")
        mean = sum(values) / len(values)
        if abs(mean - signoff_mean[clock, corner]) > 0.001:
            sys.exit(f"{clock} at {corner}: mean of {len(values)} pins {mean:.4f} ps, "
                     f"sdc.tcl's {signoff_mean[clock, corner]:.4f} ps")

# REFERENCE PINS
# Each corner takes the register nearest the mean there, ties by name, as at_mean_arrival does. Setup counts
# from its late arrival and hold from its early one, and OpenSTA keeps one reference pin for a port and a
# clock, so a register for every corner must match both arrivals of each corner's nearest one.
reference = {}
single_error = {}
for clock in clocks:
    complete = {pin: times for pin, times in pins[clock].items() if len(times) == len(corners)}
    for corner in corners:
        mean = signoff_mean[clock, corner]
        pin = min(complete, key=lambda name: (abs(complete[name][corner][0] - mean), name))
        reference[clock, corner] = pin
        print(f"SDC {mode} {clock} {corner}: {pin}, {complete[pin][corner][0] - mean:+.4f} ps from the mean "
              f"of {mean:.1f} ps")

    def error(pin):
        return max(abs(complete[pin][corner][side] - complete[reference[clock, corner]][corner][side])
                   for corner in corners for side in (1, 2))

    single = min(complete, key=lambda name: (error(name), name))
    reference[clock, None] = single
    single_error[clock] = error(single)
    print(f"SDC {mode} {clock}: one register for every corner is {error(single):.3f} ps off at best ({single})")

# One file for every corner is written where one register per clock comes within the check's limit of each
# corner's nearest register. Otherwise the mode has its per-corner files only.
forms = list(corners)
mode_path = target.replace("_%", "")
if max(single_error.values()) <= limit_ps:
    forms.append(None)
else:
    if os.path.exists(mode_path):
        os.remove(mode_path)
    print(f"SDC {mode}: no file for every corner, {max(single_error.values()):.3f} ps off against the {limit_ps} ps limit")

# CONSTRAINTS
# The sign-off command's sdc.tcl is left out, and each port delay names its clock and reference pin in place of at_mean_arrival.
with open(source) as file:
    lines = file.read().split("\n")

# SPEED GRADE
# A mode SDC may hold a table of grades, from "# SPEED GRADES" to "array set vbp_budget", with VBP_GRADE naming
# one. The delivered file takes that grade's figures as numbers and leaves the table out.
grade_figures = {}
if "# SPEED GRADES" in lines:
    first = lines.index("# SPEED GRADES")
    last = next((index for index in range(first, len(lines)) if lines[index].startswith("array set vbp_budget")), None)
    if last is None:
        sys.exit(f"{source}: a grade table without 'array set vbp_budget'")
    grade = os.environ.get("VBP_GRADE", "900")
    for line in lines[first:last]:
        match = re.fullmatch(r"\s*(\d+)\s+\{(.*)\}", line)
        if match and match.group(1) == grade:
            words = match.group(2).split()
            grade_figures = dict(zip(words[0::2], words[1::2]))
    if not grade_figures:
        sys.exit(f"{source}: no speed grade {grade}")
    lines[first:last + 1] = [f"# SPEED GRADE {grade} MHz",
                             "# The clk_core period and the port budgets below are those of this grade."]

def resolve(line):
    def figure(match):
        if match.group(1) not in grade_figures:
            sys.exit(f"{source}: no figure {match.group(1)} in the speed grade")
        return grade_figures[match.group(1)]
    return re.sub(r"\$vbp_budget\((\w+)\)", figure, line)

lines = [resolve(line) for line in lines]
for corner in forms:
    words = {}
    where = f"at {corner}" if corner else "at every corner"
    written = [f"# Written by flow/handoff_sdc.py from {source} for this layout {where}."]
    clock_index = None
    for line in lines:
        if re.fullmatch(r"source\s+\S*sdc\.tcl", line.strip()):
            continue
        match = re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]", line.strip())
        if match:
            variable, clock = match.groups()
            if (clock, corner) not in reference:
                sys.exit(f"{source}: {clock} has no reference pin")
            words[variable] = f"-clock {clock} -reference_pin [get_pins {{{reference[clock, corner]}}}]"
            continue
        for variable, replacement in words.items():
            line = line.replace("{*}$" + variable, replacement)
        if line.startswith("create_clock"):
            clock_index = len(written)
        written.append(line)
    if clock_index is None or not words:
        sys.exit(f"{source} has no create_clock or no at_mean_arrival")
    written[clock_index + 1:clock_index + 1] = [
        f"# Port delays count from the propagated clock at the register nearest the mean arrival at {corner}."
        if corner else
        f"# Port delays count from the propagated clock at one register whose arrivals come within {limit_ps} ps of "
        "those of each corner's register nearest the mean.",
        "set_propagated_clock [all_clocks]",
    ]
    text = re.sub(r"\n{3,}", "\n\n", "\n".join(written))
    path = target.replace("%", corner) if corner else mode_path
    for leftover in (r"at_mean_arrival", r"mean_clock_arrival", r"\{\*\}", r"^\s*source\s", r"\$vbp_budget",
                     r"VBP_GRADE"):
        if re.search(leftover, text, re.MULTILINE):
            sys.exit(f"{path} would still match '{leftover}'")
    with open(path, "w") as file:
        file.write(text)
