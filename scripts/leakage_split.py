import argparse
import fnmatch
import os
from pathlib import Path

from openroad import Design, Tech

FLAVOURS = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SL": "SLVT"}
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP"}
PHYSICAL_NAMES = ("DECAP", "FILLER", "TAPCELL")

# Leakage comes from the state of each pin, so the activity of the sign-off run is applied as its power
# check applies it. A pin without activity would leave its cell at the library's default state.
TCL = r"""
proc leakage_pins {} {
  set annotated 0
  set total 0
  foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
      incr total
      if {[lindex [get_property $pin activity] 2] eq "user"} {
        incr annotated
      }
    }
  }
  return [list $annotated $total]
}

proc leakage_cells {} {
  set rows {}
  foreach inst [sta::network_leaf_instances] {
    set master [[sta::sta_to_db_inst $inst] getMaster]
    set leakage [expr {[$inst liberty_cell] eq "NULL" ? "none" : [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]}]
    lappend rows [join [list [string map {\\ {}} [get_full_name $inst]] [$master getName] [$master isBlock] \
      [$master getType] $leakage] \t]
  }
  return [join $rows \n]
}
"""


# The session can crash on teardown after a failed read, so the script leaves without it.
def fail(message):
    print(f"LEAKAGE FAIL: {message}", flush=True)
    os._exit(1)


def tcl(design, command, what):
    design.evalTclString(f"set ::leakage_status [catch {{{command}}} ::leakage_result]")
    result = design.evalTclString("set ::leakage_result")
    if design.evalTclString("set ::leakage_status") != "0":
        fail(f"{what}: {result}")
    return result


parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True, type=Path, help="routed database, such as build/vbp_1000/6_final.odb")
parser.add_argument("--signoff", required=True, type=Path,
                    help="sign-off folder whose power check gives the activity, such as build/signoff/vbp_1000")
parser.add_argument("--library-dir", type=Path, help="Liberty folder, the database's lib/ if not given")
parser.add_argument("--corner", default="TT")
parser.add_argument("--macro-lib", type=Path, help="macro Liberty, the sign-off power check's macro0.lib if not given")
parser.add_argument("--instances", help="name pattern of an instance set, such as 'spare_*'")
parser.add_argument("--min-annotated", type=float, default=95.0, help="share of pins with activity, in percent")
arguments = parser.parse_args()

# INPUTS
library_dir = arguments.library_dir or arguments.database.parent / "lib"
libraries = []
for flavour in FLAVOURS.values():
    found = sorted(library_dir.glob(f"asap7sc7p5t_*_{flavour}_{arguments.corner}_nldm_*.lib"))
    if len(found) != 5:
        fail(f"{library_dir} holds {len(found)} {flavour} libraries at {arguments.corner}, not 5")
    libraries += found
# The power check times the macro from its own copy of the Liberty. With the flow's copy, whose read arcs are
# clocked, about 3,300 pins behind the read data lose their activity.
libraries.append(arguments.macro_lib or arguments.signoff / "power" / "macro0.lib")
sdc = arguments.signoff / "power" / "ports.sdc"
activity = arguments.signoff / "activity" / "activity.tcl"
for path in [arguments.database, sdc, activity] + libraries:
    if not path.is_file():
        fail(f"{path} cannot be read")

# SESSION
tech = Tech()
design = Design(tech)
design.evalTclString(TCL)
for library in libraries:
    tcl(design, f"read_liberty {{{library}}}", f"library {library}")
tcl(design, f"read_db {{{arguments.database}}}", f"database {arguments.database}")
# The activity file fills an array in the sign-off command's namespace.
tcl(design, f"set_cmd_units -time ns -capacitance pF -resistance kOhm; source {{{sdc}}}", f"constraints {sdc}")
tcl(design, f"namespace eval ::so {{}}; source {{{activity}}}", f"activity {activity}")
annotated, total = (int(word) for word in tcl(design, "leakage_pins", "pin activity").split())
if not total or 100.0 * annotated / total < arguments.min_annotated:
    fail(f"{annotated} of {total} pins have activity from {activity}")

# GROUPS
# Fill, decap and tap cells have no Liberty cell, so the power check gives them no leakage.
groups = {}
pattern_groups = {}
for line in tcl(design, "leakage_cells", "instance power").splitlines():
    name, cell, block, kind, leakage = line.split("\t")
    flavour = next((value for suffix, value in FLAVOURS.items() if cell.endswith(suffix)), None)
    if block == "1":
        group = "macros"
    elif kind in PHYSICAL_TYPES or cell.startswith(PHYSICAL_NAMES):
        group = "fill, decap and tap"
    elif flavour:
        group = f"{flavour} cells"
    else:
        fail(f"{name} ({cell}) is neither a macro nor a standard cell of LVT, RVT or SLVT")
    if leakage == "none" and group != "fill, decap and tap":
        fail(f"{name} ({cell}) has no Liberty cell")
    watts = 0.0 if leakage == "none" else float(leakage)
    count, total_watts = groups.get(group, (0, 0.0))
    groups[group] = (count + 1, total_watts + watts)
    if arguments.instances and fnmatch.fnmatchcase(name, arguments.instances):
        count, total_watts = pattern_groups.get(group, (0, 0.0))
        pattern_groups[group] = (count + 1, total_watts + watts)
if "macros" not in groups:
    fail(f"{arguments.database} has no macro")

# REPORT
flavours = [f"{flavour} cells" for flavour in FLAVOURS.values()]
order = ["macros"] + flavours + ["fill, decap and tap"]
whole = sum(watts for _, watts in groups.values())
print(f"LEAKAGE {arguments.database} at {arguments.corner}, activity {activity} on {annotated} of {total} pins")
print(f"{'group':<32} {'cells':>7} {'leakage uW':>12} {'share':>8}")


def row(label, count, watts):
    print(f"{label:<32} {count:>7} {watts * 1e6:>12.3f} {100 * watts / whole:>7.2f}%")


for group in order:
    if group in groups:
        row(group, *groups[group])
present = [group for group in flavours if group in groups]
row("standard cells", sum(groups[group][0] for group in present), sum(groups[group][1] for group in present))
row("total", sum(count for count, _ in groups.values()), whole)
if arguments.instances:
    row(f"instances {arguments.instances}", sum(count for count, _ in pattern_groups.values()),
        sum(watts for _, watts in pattern_groups.values()))
    for group in order:
        if group in pattern_groups:
            row(f"  {group}", *pattern_groups[group])
