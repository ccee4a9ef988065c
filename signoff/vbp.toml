include = ["signoff/vbp.limits.toml", "signoff/vbp.common.toml", "signoff/vbp.900mhz.toml", "signoff/vbp.flat.toml"]
design = "design.json"

[vars]
build = "build/vbp"
odb = "6_final.odb"

[files]
synth = "$build/1_synth.v"
odb = "$build/$odb"
gds = "$build/6_final.gds"
