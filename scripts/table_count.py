"""Set the table count of a patched source copy.

Usage: python3 scripts/table_count.py COPY TABLES CASES

The copy is one that scripts/eco_source.py made. The NUM_TABLES line of the package, the bench, the model and
the directed clear run's bench is the only line that changes in each, and each changed line is printed. The
copy's design file then gives the bench the case folder CASES, which holds data made at that table count.
"""
import json
import re
import sys
from pathlib import Path

FILES = {
    "rtl/vbp_pkg.sv": (r"^(\s*localparam int NUM_TABLES = )(\d+)(;)$", "{}{}{}"),
    "tb/vbp_tb.sv": (r"^(\s*localparam int NUM_TABLES = )(\d+)(;)$", "{}{}{}"),
    "tests/directed/vbp_weak_clear_tb.sv": (r"^(\s*localparam int NUM_TABLES = )(\d+)(;)$", "{}{}{}"),
    "model/vbp_model.py": (r"^(NUM_TABLES = )(\d+)()$", "{}{}{}"),
}


def fail(message):
    sys.exit(f"TABLES ERROR: {message}")


if len(sys.argv) != 4:
    fail("usage: table_count.py COPY TABLES CASES")
copy = Path(sys.argv[1])
tables = int(sys.argv[2])
cases = sys.argv[3].rstrip("/")
if not 3 <= tables <= 5:
    fail(f"{tables} tables, the specification allows 3 to 5")

for name, (pattern, form) in FILES.items():
    path = copy / name
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().split("\n")
    found = [index for index, line in enumerate(lines) if re.match(pattern, line)]
    if len(found) != 1:
        fail(f"{path} has {len(found)} NUM_TABLES lines, not one")
    index = found[0]
    before = lines[index]
    head, _, tail = re.match(pattern, before).groups()
    lines[index] = form.format(head, tables, tail)
    path.write_text("\n".join(lines))
    print(f"TABLES {name}:{index + 1}: '{before.strip()}' -> '{lines[index].strip()}'")

# BENCH DATA
# Step records are 2 + N + 10 words long, so the bench at this count reads the cases made at it.
design_file = copy / "design.json"
design = json.loads(design_file.read_text())
bench = design["bench"]
bench["data"] = [cases]
words = []
for entry in bench["plusargs"]:
    kept = [word for word in entry.split() if not word.startswith("+cases=")]
    words.append(" ".join(kept + [f"+cases={cases}"]))
bench["plusargs"] = words
design_file.write_text(json.dumps(design, indent=2) + "\n")
print(f"TABLES {design_file}: bench data from {cases}")
