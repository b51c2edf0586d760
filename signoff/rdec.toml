include = ["signoff/rdec.limits.toml", "signoff/rdec.common.toml"]
design = "design.json"

[files]
synth = "build/flow/rdec_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# AREA RECOVERY GOALS OF RELEASE 1.3
# This release's own goals for the base, beside the specification's limits: release 1.2's base
# had 94,372 placed cells and 11,807 um2 of cells, 11,319 of them hold buffers. The hold buffers
# themselves are counted by scripts/hold_buffers.py (make final-hold-buffers).
[[goal]]
figure = "placed_cells"
max = 88500

[[goal]]
figure = "cell_area_um2"
max = 11450
