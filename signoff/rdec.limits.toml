kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 instances

[limits]
ir_drop_pct = 3.0               # static drop on each rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry the supply mesh

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeregfile_64x64 = 3.0, fakeram7_128x64 = 3.0 }

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111               # 900 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.222               # 450 MHz, divided from clk
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0                # 100 MHz scan shift on the clk port
uncertainty_ns = [0.008, 0.033]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["prs_*"]                # CU parser, abutted on the west edge
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
load_ff = 3.0

[[timing.port]]
name = ["xfm_*"]                # inverse transform, across a channel on the east edge
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
load_ff = 8.0

[[timing.port]]
name = ["rec_*"]                # reconstruction, south edge
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
load_ff = 4.0

[[timing.port]]
name = ["axi_*"]                # AXI4-Lite and its clock phase, north edge
modes = ["func"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]
load_ff = 4.0

# PORTS, SCAN SHIFT MODE
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# DRIVERS AND LOADS, EVERY MODE
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT AND BUFFER LATENCY
[[goal]]
figure = "bench_unit_cycles"    # FIGURE unit_cycles, cycles per 64x64 unit in the sustained workload
max = 384

[[goal]]
figure = "bench_max_read_latency"   # FIGURE read_latency, buffer read address to transform port, every run
max = 4

# OUTLINE, FIXED AT RTL FREEZE
[[goal]]
figure = "die_area_um2"         # 222.16 x 185.49 um die: 53% utilization at 1.2:1 on the frozen netlist
min = 41200
max = 41215
