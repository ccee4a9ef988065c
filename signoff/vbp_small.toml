include = ["signoff/vbp_small.limits.toml", "signoff/vbp.common.toml", "signoff/vbp.modules.toml"]
design = "build/vbp_small/src/design.json"

[vars]
build = "build/vbp_small"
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

# TABLE 2 COUNTER WRITES
# The cases at three tables never read back a counter that table 2 wrote, which a directed run does.
[[extra_bench]]
top = "vbp_table_write_tb"
files = ["tb/fakeregfile_128x64.sv", "tests/directed/vbp_table_write_tb.sv"]
plusargs = ["+test=table_write"]
