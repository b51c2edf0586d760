include = ["signoff/rdec.limits.toml", "signoff/rdec.common.toml"]
name = "rdec-eco"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/rdec_synth.v"
odb = "build/eco/flow/6_final.odb"
gds = "build/eco/flow/6_final.gds"

# The ECO's start is release 1.1's routed database before fill, since the filler cells that a new
# cell would take the place of count as removed cells, and fill is laid again after the ECO.
[frozen]
start = "build/flow/5_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.2 is release 1.1's layout with the return-position fix added by ECO"

# ECO BOUNDS
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "nets_rerouted"
max = 80
