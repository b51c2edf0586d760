include = ["signoff/rdec.limits.toml", "signoff/rdec.common.toml"]
design = "design.json"

[files]
synth = "build/flow/rdec_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"
