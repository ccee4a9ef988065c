import json
import shutil
import subprocess
import sys
from pathlib import Path

arguments = sys.argv[1:]
period_ps = None
if arguments[:1] == ["--period-ps"]:
    period_ps = float(arguments[1])
    arguments = arguments[2:]
copy = Path(arguments[0])
patches = arguments[1:]

# COPY AND PATCH
if copy.exists():
    shutil.rmtree(copy)
copy.mkdir(parents=True)
for folder in ["rtl", "tb", "model", "tests"]:
    shutil.copytree(folder, copy / folder)
shutil.copy("design.json", copy / "design.json")
for patch in patches:
    with open(patch) as file:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(copy)],
                                stdin=file, capture_output=True, text=True)
    if result.returncode:
        print(result.stdout + result.stderr)
        sys.exit(f"ECO ERROR: {patch} does not apply")
    print(f"ECO applied {patch}")

# DESIGN FILE
# The sign-off command reads paths from the project's root, so the copy's design file names the copy. The
# bench reads its cases from the folder that +cases gives.
with open(copy / "design.json") as file:
    design = json.load(file)
prefix = f"{copy}/"
design["files"] = [prefix + name for name in design["files"]]
design["model"] = prefix + design["model"]
bench = design["bench"]
bench["files"] = [prefix + name for name in bench["files"]]
bench["data"] = [prefix + name for name in bench["data"]]
bench["plusargs"] = [f"{words} +cases={prefix}tests/cases" for words in bench["plusargs"]]
# A speed grade gives clk_core its own period, which the bench also runs at.
if period_ps is not None:
    clock = next(clock for clock in design["clocks"] if clock["port"] == "clk_core")
    clock["period_ns"] = clock["target_ns"] = period_ps / 1000
with open(copy / "design.json", "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
