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
# One valid branch, the other on the same chooser counter with every value of its retire bits, and the
# useful and tag bits of entries that a block's other branch shares.
[[extra_bench]]
top = "vbp_write_enable_tb"
files = ["tb/fakeregfile_128x64.sv", "tests/directed/vbp_write_enable_tb.sv"]
