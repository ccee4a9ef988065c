include = ["signoff/vbp_1000.limits.toml", "signoff/vbp.common.toml", "signoff/vbp.modules.toml"]
design = "build/vbp_2_2/src/design.json"

[vars]
build = "build/vbp_2_2"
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

# WRITE ENABLES
# One valid branch, the other on the same chooser counter with every value of its retire bits, and the
# useful and tag bits of entries that a block's other branch shares.
[[extra_bench]]
top = "vbp_write_enable_tb"
files = ["tb/fakeregfile_128x64.sv", "tests/directed/vbp_write_enable_tb.sv"]

# FROZEN
# The write-enable mend is a metal-only ECO on the routed database of 2.1: the same cells in the same places,
# the pins, outline and clock tree of the base. The router may move base wiring next to the changed nets up
# to M7, the highest signal layer, so the supply layers M8 and M9 and their vias are held.
[frozen]
start = "build/vbp_eco2/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "Pad", "V7", "V8", "V9"]

# ECO TARGETS
# Set before the first ECO run. A metal-only change adds, removes, moves and resizes no cell. It routes again
# the tapped nets, the nets between its gates and the tie nets of the clusters whose spares it takes, at most
# 130 for this base, and the rest of the bound covers base nets that the router moves on the way.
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
max = 140
