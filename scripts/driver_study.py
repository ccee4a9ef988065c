"""Clock insertion of the delivered func models against models written without the clock ports' driving cell.

flow/driver_study.tcl writes the second model of each corner into the study folder. For each clock pin, the
min and max clock tree path of the rising edge are read from both models; the difference is the delay of the
drive-4 buffer that the delivered model counts into its insertion.
"""
import argparse
import re
import sys
from pathlib import Path

CLOCKS = ("clk_core", "hclk")
PIN = re.compile(r'pin\("([^"]+)"\)\s*\{')
TREE = re.compile(r'timing_type\s*:\s*(min|max)_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\);')


def fail(message):
    print(f"DRIVER STUDY FAIL: {message}")
    sys.exit(1)


def insertion(path):
    """Rising-edge min and max clock tree path of each clock pin, in ps."""
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    found = {}
    starts = [(match.start(), match.group(1)) for match in PIN.finditer(text)]
    for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), "")]):
        if name not in CLOCKS:
            continue
        values = dict(TREE.findall(text[start:end]))
        if set(values) != {"min", "max"}:
            fail(f"{path}: pin {name} has no min and max clock tree path")
        found[name] = (float(values["min"]), float(values["max"]))
    for name in CLOCKS:
        if name not in found:
            fail(f"{path} has no clock pin {name}")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("build", type=Path, help="build folder with views/ and driver_study/")
parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
arguments = parser.parse_args()

print(f"DRIVER STUDY {arguments.build}")
print(f"{'corner':8} {'clock':10} {'delivered min/max ps':>22} {'without driver ps':>20} {'difference ps':>16}")
for corner in arguments.corners:
    delivered = insertion(arguments.build / "views" / f"vbp_{corner}.lib")
    study = insertion(arguments.build / "driver_study" / f"vbp_{corner}.lib")
    for name in CLOCKS:
        (low, high), (study_low, study_high) = delivered[name], study[name]
        if study_high > high or study_low > low:
            fail(f"{corner} {name}: the model without the driver has the longer insertion")
        print(f"{corner:8} {name:10} {low:10.1f} {high:10.1f} {study_low:9.1f} {study_high:9.1f} "
              f"{low - study_low:7.1f} {high - study_high:7.1f}")
