include = "signoff/rdec.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/rdec_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdec_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/rdec_probe_pkg.sv", "tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the flow after placement; the RTL ties the outputs low"

# The scan ports exist in functional mode too, where they only reach the scan inputs of the flip-flops.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
