import fnmatch
import sys
import tomllib

mode = sys.argv[-1]
timing = {"clock": [], "port": []}
for path in sys.argv[1:-1]:
    with open(path, "rb") as file:
        for key, entries in tomllib.load(file).get("timing", {}).items():
            if key in timing:
                timing[key] += entries


def applies(entry, name, wanted):
    return wanted in entry.get("modes", [wanted]) and fnmatch.fnmatchcase(name, entry["name"])


# CLOCKS
# Each named clock takes the first entry of the mode that matches it, as sign-off reads the limits.
words = []
for name in [clock["name"] for clock in timing["clock"] if "*" not in clock["name"]]:
    entry = next((clock for clock in timing["clock"] if applies(clock, name, mode)), None)
    if entry is None:
        sys.exit(f"no entry gives {name} a period in {mode} mode")
    words.append(":".join(map(str, ["clock", name, entry["period_ns"], *entry["uncertainty_ns"]])))

# PORT BUDGETS
# Budgets come from the named entries. Shift mode keeps the functional ports' delays and has its own for
# the scan ports.
named = [port for port in timing["port"] if port["name"] != "*"]
budgets = [port for port in named if mode in port.get("modes", [mode])]
budgets += [port for port in named if "func" in port.get("modes", ["func"])
            and not any(port["name"] == own["name"] for own in budgets)]
for port in budgets:
    for kind in ("input", "output"):
        if kind + "_ns" in port:
            words.append(":".join(map(str, [port["name"], kind, *port[kind + "_ns"]])))
print(*words)
