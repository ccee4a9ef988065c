include = ["signoff/vbp.limits.toml", "signoff/vbp.common.toml", "signoff/vbp.900mhz.toml", "signoff/vbp.flat.toml"]
design = "build/vbp_eco1/src/design.json"

[vars]
build = "build/vbp_eco1"
odb = "6_final.odb"

[files]
synth = "$build/1_synth.v"
odb = "$build/$odb"
gds = "$build/6_final.gds"

# FROZEN
# The 1.1 change is an ECO on the routed 1.0 database. The gates of the old final_taken and final_override
# cones that nothing reads once the new cones drive the registers are removed.
[frozen]
start = "build/vbp/6_final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_13790_", "_13791_", "_13792_", "_13793_", "_13795_", "_13796_", "_13797_", "_16600_", "_16601_", "_16602_", "_16603_", "_16604_", "_16605_", "_16606_", "hold6005", "hold6007"]
reason = "the gates of the four replaced register input cones, swept once the copied cones drive the registers"

# ECO TARGETS
# From the plan of the change: the copied cones of the four registers (32 cells on 50 nets), at most 16 cells
# of timing repair, the 16 swept gates, no start cell moved, and a reroute of the cones' nets, two nets a repair
# cell and the neighbours that the router rips up on the way.
[[goal]]
figure = "cells_added"
max = 48

[[goal]]
figure = "cells_removed"
max = 16

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200
