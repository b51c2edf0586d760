include = ["signoff/rdec.limits.toml", "signoff/rdec.common.toml"]
design = "design.json"

[files]
synth = "build/flow/rdec_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# AREA GOALS
# Release 1.3's goals for the base (88,500 placed cells and 11,450 um2, against release 1.2's
# 94,372 and 11,807), raised by what the split walks of the coefficient buffer add: 5,399 cells
# after synthesis and 836.8 um2 at the floorplan in run 31 against run 29, grown as run 29 grew
# from there to the final database (1.084 in cells, 1.087 in area). The hold buffers themselves
# are counted by scripts/hold_buffers.py (make final-hold-buffers).
[[goal]]
figure = "placed_cells"
max = 94350

[[goal]]
figure = "cell_area_um2"
max = 12350
