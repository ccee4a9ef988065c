include = ["signoff/vbp_1000.limits.toml", "signoff/vbp.common.toml", "signoff/vbp.modules.toml"]
design = "build/vbp_eco2/src/design.json"

[vars]
build = "build/vbp_eco2"
odb = "6_final.odb"

[files]
synth = "$build/1_synth.v"
odb = "$build/$odb"
gds = "$build/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/func.sdc"]
vars = { VBP_GRADE = "1000" }

[[mode]]
name = "shift"
sdc = ["flow/shift.sdc"]
vars = { VBP_GRADE = "1000" }

# SCAN PORT BUDGETS
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.500]

# FROZEN
# The 2.1 change is a metal-only ECO on the routed spare base: the same cells in the same places, the pins,
# outline and clock tree of the base, and no wire or via above M4. M1 is left off the list because the new
# V1 vias carry M1 enclosures, which count as M1 shapes.
[frozen]
start = "build/vbp_1000_spare/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "Pad", "V4", "V5", "V6", "V7", "V8", "V9"]

# ECO TARGETS
# Set before the first ECO run. A metal-only change adds, removes, moves and resizes no cell, since it only
# connects spares that the base already has. It routes again the eight tapped register nets, the eight nets
# between its gates and the tie nets of the clusters whose spares it takes (one a gate at most), 24 in all.
# The margin of 6 nets covers three spare delay cells or buffers, a new net and a split net each, should the
# change break hold or slew. Every other net keeps its wiring.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30
