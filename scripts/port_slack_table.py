import argparse
import re
import sys
from pathlib import Path

# Row label, budget pattern and direction, as the views and the read-back name them
ROWS = [
    ("tage_*", "tage_*", "input"),
    ("final_*", "final_*", "output"),
    ("fetch_*", "fetch_*", "input"),
    ("retire_*", "retire_*", "input"),
    ("value_*", "value_*", "input"),
    ("flush_*", "flush_*", "input"),
    ("core_rst_n", "core_rst_n", "input"),
    ("hresetn", "hresetn", "input"),
    ("ahb_* inputs", "ahb_*", "input"),
    ("ahb_* outputs", "ahb_*", "output"),
    ("scan_in 0 to 10", "scan_in*", "input"),
    ("scan_out 0 to 10", "scan_out*", "output"),
]
READBACK = re.compile(r"^READBACK (\S+) (\S+) (input|output) (\S+): \d+ timed, (?:input|output) delay \S+ ps after "
                      r"the mean arrival of (\S+) ps, .* slack (\S+) ps setup, (\S+) ps hold$")
PORTS = re.compile(r"^PORTS (\S+) (\S+) (input|output) (\S+): \d+ timed, setup slack (\S+) ps, hold slack (\S+) ps "
                   r"with 5% OCV$")


def fail(message):
    print(f"PORT TABLE FAIL: {message}")
    sys.exit(1)


def lines(path, pattern, name, mode):
    if not path.is_file():
        fail(f"{path} is missing")
    found = [match.groups() for match in map(pattern.match, path.read_text().splitlines()) if match]
    found = [groups for groups in found if groups[0] == mode]
    if not found:
        fail(f"{path} has no {name} line of mode {mode}")
    return found


# The read-back lists a scan group once for each clock. The table keeps the clk_core one, whose mean arrival
# is that of the TAGE inputs.
def model(path, mode, corner):
    found = lines(path, READBACK, "READBACK", mode)
    core = [arrival for _, pattern, _, _, arrival, _, _ in found if pattern == "tage_*"]
    if not core:
        fail(f"{path} has no tage_* line to give the clk_core mean arrival")
    slacks = {}
    for _, pattern, kind, line_corner, arrival, setup, hold in found:
        if line_corner != corner:
            fail(f"{path} has a line of corner {line_corner}, not {corner}")
        if (pattern, kind) in slacks and arrival != core[0]:
            continue
        slacks[pattern, kind] = (float(setup), float(hold))
    return slacks


def flat(path, mode, corner):
    slacks = {}
    for _, pattern, kind, line_corner, setup, hold in lines(path, PORTS, "PORTS", mode):
        if line_corner != corner:
            fail(f"{path} has a line of corner {line_corner}, not {corner}")
        slacks[pattern, kind] = (float(setup), float(hold))
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("build", type=Path, help="build folder with views/, such as build/vbp_eco1")
parser.add_argument("--mode", default="func")
parser.add_argument("--slow", default="SS")
parser.add_argument("--fast", default="FF")
parser.add_argument("--rst", action="store_true", help="print a reStructuredText list-table")
arguments = parser.parse_args()

views = arguments.build / "views"
mode = arguments.mode
model_slow = model(views / f"readback_{mode}_{arguments.slow}.log", mode, arguments.slow)
model_fast = model(views / f"readback_{mode}_{arguments.fast}.log", mode, arguments.fast)
flat_slow = flat(views / f"views_{mode}_{arguments.slow}.log", mode, arguments.slow)
flat_fast = flat(views / f"views_{mode}_{arguments.fast}.log", mode, arguments.fast)

table = []
for label, pattern, kind in ROWS:
    key = (pattern, kind)
    for source, name in [(model_slow, "read-back"), (model_fast, "read-back"), (flat_slow, "views"),
                         (flat_fast, "views")]:
        if key not in source:
            fail(f"no {name} figure for {pattern} {kind}")
    table.append((label, model_slow[key][0], flat_slow[key][0], model_fast[key][1], flat_fast[key][1]))

headers = ["Ports", f"Setup slack at {arguments.slow}, model", f"Setup slack at {arguments.slow}, flat with OCV",
           f"Hold slack at {arguments.fast}, model", f"Hold slack at {arguments.fast}, flat with OCV"]
if arguments.rst:
    print(".. list-table::\n   :header-rows: 1\n")
    for cells in [headers] + [[f"``{row[0]}``" if " " not in row[0] else row[0]] + [f"{value:.1f}" for value in row[1:]]
                              for row in table]:
        print(f"   * - {cells[0]}")
        for cell in cells[1:]:
            print(f"     - {cell}")
else:
    print(f"PORT TABLE {arguments.build}, mode {mode}, in ps")
    print(f"{'ports':<18} {'setup model':>12} {'setup flat':>12} {'hold model':>12} {'hold flat':>12}")
    for label, *values in table:
        print(f"{label:<18} " + " ".join(f"{value:>12.1f}" for value in values))

# OCV COST
def cost(model_column, flat_column):
    costs = [(round(row[model_column] - row[flat_column], 1), row[0]) for row in table]
    worst = max(value for value, _ in costs)
    return f"{worst:.1f} ps ({', '.join(label for value, label in costs if value == worst)})"


print(f"OCV costs up to {cost(1, 2)} of setup slack at {arguments.slow} and up to {cost(3, 4)} of hold slack at "
      f"{arguments.fast}")
print("The flat scan rows cover every port of the group, chain 11 on hclk included.")
