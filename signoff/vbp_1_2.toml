include = ["signoff/vbp.limits.toml", "signoff/vbp.common.toml", "signoff/vbp.900mhz.toml", "signoff/vbp.flat.toml"]
design = "build/vbp_1_2/src/design.json"

[vars]
build = "build/vbp_1_2"
odb = "6_final.odb"

[files]
synth = "$build/1_synth.v"
odb = "$build/$odb"
gds = "$build/6_final.gds"

# WRITE ENABLES
# One valid branch, the other on the same chooser counter with every value of its retire bits.
[[extra_bench]]
top = "vbp_write_enable_tb"
files = ["tb/fakeregfile_128x64.sv", "tests/directed/vbp_write_enable_tb.sv"]

# FROZEN
# The write-enable mend is an ECO on the routed 1.1 database. Its gates are new cells, placed with every cell
# of 1.1 locked, so nothing of 1.1 moves or goes.
[frozen]
start = "build/vbp_eco1/6_final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]

# ECO TARGETS
# Set before the first ECO run, from the netlist of the change: 75 new cells on 130 nets, at most 21 cells of
# timing repair, no base cell moved or removed, and a reroute of the change's nets, two nets a repair cell and
# the neighbours that the router rips up on the way.
[[goal]]
figure = "cells_added"
max = 96

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 250
