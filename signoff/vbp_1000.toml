include = ["signoff/vbp_1000.limits.toml", "signoff/vbp.common.toml", "signoff/vbp.flat.toml"]
design = "build/vbp_1000/src/design.json"

[vars]
build = "build/vbp_1000"
odb = "6_final.odb"

[files]
synth = "$build/1_synth.v"
odb = "$build/$odb"
gds = "$build/6_final.gds"

# MODES
# The constraints of 900 MHz with the grade's period and budgets, which VBP_GRADE picks from their table.
[[mode]]
name = "func"
sdc = ["flow/func.sdc"]
vars = { VBP_GRADE = "1000" }

[[mode]]
name = "shift"
sdc = ["flow/shift.sdc"]
vars = { VBP_GRADE = "1000" }

# SCAN PORT BUDGETS
# In functional mode the chain ends take the retire budget of the grade.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.500]
