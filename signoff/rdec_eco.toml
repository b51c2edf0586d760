include = ["signoff/rdec.limits.toml", "signoff/rdec.common.toml"]
name = "rdec-eco"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/rdec_synth.v"
odb = "build/eco/flow/6_final.odb"
gds = "build/eco/flow/6_final.gds"

# The ECO's start is the base's routed database before fill, since the filler cells that a new
# cell would take the place of count as removed cells, and fill is laid again after the ECO.
[frozen]
start = "build/flow/5_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.3 is the base layout of release 1.1's RTL with the return-position fix added by ECO"

# ECO BOUNDS
# The 32 cells of the patch and no more; the 69 nets that the ECO routes again, and up to 11
# neighbours whose wires the detailed router moves aside (return-position ECO document, Bounds).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 32

[[goal]]
figure = "nets_rerouted"
max = 80
