patience = 4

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

# Bump feed points of the drop analysis, written by flow/pdn.tcl for the outline of run 06; they move with the outline.
[power]
sources.VDD = [
    ["M9", 8.080, 20.245],
    ["M9", 8.080, 22.745],
    ["M9", 8.080, 25.245],
    ["M9", 8.080, 27.745],
    ["M9", 8.080, 30.245],
    ["M9", 8.080, 32.745],
    ["M9", 8.080, 35.245],
    ["M9", 8.080, 37.745],
    ["M9", 8.080, 40.245],
    ["M9", 18.080, 20.245],
    ["M9", 18.080, 22.745],
    ["M9", 18.080, 25.245],
    ["M9", 18.080, 27.745],
    ["M9", 18.080, 30.245],
    ["M9", 18.080, 32.745],
    ["M9", 18.080, 35.245],
    ["M9", 18.080, 37.745],
    ["M9", 18.080, 40.245],
    ["M9", 8.080, 70.245],
    ["M9", 8.080, 72.745],
    ["M9", 8.080, 75.245],
    ["M9", 8.080, 77.745],
    ["M9", 8.080, 80.245],
    ["M9", 8.080, 82.745],
    ["M9", 8.080, 85.245],
    ["M9", 8.080, 87.745],
    ["M9", 8.080, 90.245],
    ["M9", 18.080, 70.245],
    ["M9", 18.080, 72.745],
    ["M9", 18.080, 75.245],
    ["M9", 18.080, 77.745],
    ["M9", 18.080, 80.245],
    ["M9", 18.080, 82.745],
    ["M9", 18.080, 85.245],
    ["M9", 18.080, 87.745],
    ["M9", 18.080, 90.245],
    ["M9", 8.080, 120.245],
    ["M9", 8.080, 122.745],
    ["M9", 8.080, 125.245],
    ["M9", 8.080, 127.745],
    ["M9", 8.080, 130.245],
    ["M9", 8.080, 132.745],
    ["M9", 8.080, 135.245],
    ["M9", 8.080, 137.745],
    ["M9", 8.080, 140.245],
    ["M9", 18.080, 120.245],
    ["M9", 18.080, 122.745],
    ["M9", 18.080, 125.245],
    ["M9", 18.080, 127.745],
    ["M9", 18.080, 130.245],
    ["M9", 18.080, 132.745],
    ["M9", 18.080, 135.245],
    ["M9", 18.080, 137.745],
    ["M9", 18.080, 140.245],
    ["M9", 58.080, 20.245],
    ["M9", 58.080, 22.745],
    ["M9", 58.080, 25.245],
    ["M9", 58.080, 27.745],
    ["M9", 58.080, 30.245],
    ["M9", 58.080, 32.745],
    ["M9", 58.080, 35.245],
    ["M9", 58.080, 37.745],
    ["M9", 58.080, 40.245],
    ["M9", 68.080, 20.245],
    ["M9", 68.080, 22.745],
    ["M9", 68.080, 25.245],
    ["M9", 68.080, 27.745],
    ["M9", 68.080, 30.245],
    ["M9", 68.080, 32.745],
    ["M9", 68.080, 35.245],
    ["M9", 68.080, 37.745],
    ["M9", 68.080, 40.245],
    ["M9", 58.080, 70.245],
    ["M9", 58.080, 72.745],
    ["M9", 58.080, 75.245],
    ["M9", 58.080, 77.745],
    ["M9", 58.080, 80.245],
    ["M9", 58.080, 82.745],
    ["M9", 58.080, 85.245],
    ["M9", 58.080, 87.745],
    ["M9", 58.080, 90.245],
    ["M9", 68.080, 70.245],
    ["M9", 68.080, 72.745],
    ["M9", 68.080, 75.245],
    ["M9", 68.080, 77.745],
    ["M9", 68.080, 80.245],
    ["M9", 68.080, 82.745],
    ["M9", 68.080, 85.245],
    ["M9", 68.080, 87.745],
    ["M9", 68.080, 90.245],
    ["M9", 58.080, 120.245],
    ["M9", 58.080, 122.745],
    ["M9", 58.080, 125.245],
    ["M9", 58.080, 127.745],
    ["M9", 58.080, 130.245],
    ["M9", 58.080, 132.745],
    ["M9", 58.080, 135.245],
    ["M9", 58.080, 137.745],
    ["M9", 58.080, 140.245],
    ["M9", 68.080, 120.245],
    ["M9", 68.080, 122.745],
    ["M9", 68.080, 125.245],
    ["M9", 68.080, 127.745],
    ["M9", 68.080, 130.245],
    ["M9", 68.080, 132.745],
    ["M9", 68.080, 135.245],
    ["M9", 68.080, 137.745],
    ["M9", 68.080, 140.245],
    ["M9", 108.080, 20.245],
    ["M9", 108.080, 22.745],
    ["M9", 108.080, 25.245],
    ["M9", 108.080, 27.745],
    ["M9", 108.080, 30.245],
    ["M9", 108.080, 32.745],
    ["M9", 108.080, 35.245],
    ["M9", 108.080, 37.745],
    ["M9", 108.080, 40.245],
    ["M9", 118.080, 20.245],
    ["M9", 118.080, 22.745],
    ["M9", 118.080, 25.245],
    ["M9", 118.080, 27.745],
    ["M9", 118.080, 30.245],
    ["M9", 118.080, 32.745],
    ["M9", 118.080, 35.245],
    ["M9", 118.080, 37.745],
    ["M9", 118.080, 40.245],
    ["M9", 108.080, 70.245],
    ["M9", 108.080, 72.745],
    ["M9", 108.080, 75.245],
    ["M9", 108.080, 77.745],
    ["M9", 108.080, 80.245],
    ["M9", 108.080, 82.745],
    ["M9", 108.080, 85.245],
    ["M9", 108.080, 87.745],
    ["M9", 108.080, 90.245],
    ["M9", 118.080, 70.245],
    ["M9", 118.080, 72.745],
    ["M9", 118.080, 75.245],
    ["M9", 118.080, 77.745],
    ["M9", 118.080, 80.245],
    ["M9", 118.080, 82.745],
    ["M9", 118.080, 85.245],
    ["M9", 118.080, 87.745],
    ["M9", 118.080, 90.245],
    ["M9", 108.080, 120.245],
    ["M9", 108.080, 122.745],
    ["M9", 108.080, 125.245],
    ["M9", 108.080, 127.745],
    ["M9", 108.080, 130.245],
    ["M9", 108.080, 132.745],
    ["M9", 108.080, 135.245],
    ["M9", 108.080, 137.745],
    ["M9", 108.080, 140.245],
    ["M9", 118.080, 120.245],
    ["M9", 118.080, 122.745],
    ["M9", 118.080, 125.245],
    ["M9", 118.080, 127.745],
    ["M9", 118.080, 130.245],
    ["M9", 118.080, 132.745],
    ["M9", 118.080, 135.245],
    ["M9", 118.080, 137.745],
    ["M9", 118.080, 140.245],
    ["M9", 158.080, 20.245],
    ["M9", 158.080, 22.745],
    ["M9", 158.080, 25.245],
    ["M9", 158.080, 27.745],
    ["M9", 158.080, 30.245],
    ["M9", 158.080, 32.745],
    ["M9", 158.080, 35.245],
    ["M9", 158.080, 37.745],
    ["M9", 158.080, 40.245],
    ["M9", 168.080, 20.245],
    ["M9", 168.080, 22.745],
    ["M9", 168.080, 25.245],
    ["M9", 168.080, 27.745],
    ["M9", 168.080, 30.245],
    ["M9", 168.080, 32.745],
    ["M9", 168.080, 35.245],
    ["M9", 168.080, 37.745],
    ["M9", 168.080, 40.245],
    ["M9", 158.080, 70.245],
    ["M9", 158.080, 72.745],
    ["M9", 158.080, 75.245],
    ["M9", 158.080, 77.745],
    ["M9", 158.080, 80.245],
    ["M9", 158.080, 82.745],
    ["M9", 158.080, 85.245],
    ["M9", 158.080, 87.745],
    ["M9", 158.080, 90.245],
    ["M9", 168.080, 70.245],
    ["M9", 168.080, 72.745],
    ["M9", 168.080, 75.245],
    ["M9", 168.080, 77.745],
    ["M9", 168.080, 80.245],
    ["M9", 168.080, 82.745],
    ["M9", 168.080, 85.245],
    ["M9", 168.080, 87.745],
    ["M9", 168.080, 90.245],
    ["M9", 158.080, 120.245],
    ["M9", 158.080, 122.745],
    ["M9", 158.080, 125.245],
    ["M9", 158.080, 127.745],
    ["M9", 158.080, 130.245],
    ["M9", 158.080, 132.745],
    ["M9", 158.080, 135.245],
    ["M9", 158.080, 137.745],
    ["M9", 158.080, 140.245],
    ["M9", 168.080, 120.245],
    ["M9", 168.080, 122.745],
    ["M9", 168.080, 125.245],
    ["M9", 168.080, 127.745],
    ["M9", 168.080, 130.245],
    ["M9", 168.080, 132.745],
    ["M9", 168.080, 135.245],
    ["M9", 168.080, 137.745],
    ["M9", 168.080, 140.245],
    ["M9", 208.080, 20.245],
    ["M9", 208.080, 22.745],
    ["M9", 208.080, 25.245],
    ["M9", 208.080, 27.745],
    ["M9", 208.080, 30.245],
    ["M9", 208.080, 32.745],
    ["M9", 208.080, 35.245],
    ["M9", 208.080, 37.745],
    ["M9", 208.080, 40.245],
    ["M9", 218.080, 20.245],
    ["M9", 218.080, 22.745],
    ["M9", 218.080, 25.245],
    ["M9", 218.080, 27.745],
    ["M9", 218.080, 30.245],
    ["M9", 218.080, 32.745],
    ["M9", 218.080, 35.245],
    ["M9", 218.080, 37.745],
    ["M9", 218.080, 40.245],
    ["M9", 208.080, 70.245],
    ["M9", 208.080, 72.745],
    ["M9", 208.080, 75.245],
    ["M9", 208.080, 77.745],
    ["M9", 208.080, 80.245],
    ["M9", 208.080, 82.745],
    ["M9", 208.080, 85.245],
    ["M9", 208.080, 87.745],
    ["M9", 208.080, 90.245],
    ["M9", 218.080, 70.245],
    ["M9", 218.080, 72.745],
    ["M9", 218.080, 75.245],
    ["M9", 218.080, 77.745],
    ["M9", 218.080, 80.245],
    ["M9", 218.080, 82.745],
    ["M9", 218.080, 85.245],
    ["M9", 218.080, 87.745],
    ["M9", 218.080, 90.245],
    ["M9", 208.080, 120.245],
    ["M9", 208.080, 122.745],
    ["M9", 208.080, 125.245],
    ["M9", 208.080, 127.745],
    ["M9", 208.080, 130.245],
    ["M9", 208.080, 132.745],
    ["M9", 208.080, 135.245],
    ["M9", 208.080, 137.745],
    ["M9", 208.080, 140.245],
    ["M9", 218.080, 120.245],
    ["M9", 218.080, 122.745],
    ["M9", 218.080, 125.245],
    ["M9", 218.080, 127.745],
    ["M9", 218.080, 130.245],
    ["M9", 218.080, 132.745],
    ["M9", 218.080, 135.245],
    ["M9", 218.080, 137.745],
    ["M9", 218.080, 140.245],
]
sources.VSS = [
    ["M9", 3.080, 45.245],
    ["M9", 3.080, 47.745],
    ["M9", 3.080, 50.245],
    ["M9", 3.080, 52.745],
    ["M9", 3.080, 55.245],
    ["M9", 3.080, 57.745],
    ["M9", 3.080, 60.245],
    ["M9", 3.080, 62.745],
    ["M9", 3.080, 65.245],
    ["M9", 13.080, 45.245],
    ["M9", 13.080, 47.745],
    ["M9", 13.080, 50.245],
    ["M9", 13.080, 52.745],
    ["M9", 13.080, 55.245],
    ["M9", 13.080, 57.745],
    ["M9", 13.080, 60.245],
    ["M9", 13.080, 62.745],
    ["M9", 13.080, 65.245],
    ["M9", 3.080, 95.245],
    ["M9", 3.080, 97.745],
    ["M9", 3.080, 100.245],
    ["M9", 3.080, 102.745],
    ["M9", 3.080, 105.245],
    ["M9", 3.080, 107.745],
    ["M9", 3.080, 110.245],
    ["M9", 3.080, 112.745],
    ["M9", 3.080, 115.245],
    ["M9", 13.080, 95.245],
    ["M9", 13.080, 97.745],
    ["M9", 13.080, 100.245],
    ["M9", 13.080, 102.745],
    ["M9", 13.080, 105.245],
    ["M9", 13.080, 107.745],
    ["M9", 13.080, 110.245],
    ["M9", 13.080, 112.745],
    ["M9", 13.080, 115.245],
    ["M9", 3.080, 145.245],
    ["M9", 3.080, 147.745],
    ["M9", 3.080, 150.245],
    ["M9", 3.080, 152.745],
    ["M9", 3.080, 155.245],
    ["M9", 3.080, 157.745],
    ["M9", 3.080, 160.245],
    ["M9", 3.080, 162.745],
    ["M9", 3.080, 165.245],
    ["M9", 13.080, 145.245],
    ["M9", 13.080, 147.745],
    ["M9", 13.080, 150.245],
    ["M9", 13.080, 152.745],
    ["M9", 13.080, 155.245],
    ["M9", 13.080, 157.745],
    ["M9", 13.080, 160.245],
    ["M9", 13.080, 162.745],
    ["M9", 13.080, 165.245],
    ["M9", 53.080, 45.245],
    ["M9", 53.080, 47.745],
    ["M9", 53.080, 50.245],
    ["M9", 53.080, 52.745],
    ["M9", 53.080, 55.245],
    ["M9", 53.080, 57.745],
    ["M9", 53.080, 60.245],
    ["M9", 53.080, 62.745],
    ["M9", 53.080, 65.245],
    ["M9", 63.080, 45.245],
    ["M9", 63.080, 47.745],
    ["M9", 63.080, 50.245],
    ["M9", 63.080, 52.745],
    ["M9", 63.080, 55.245],
    ["M9", 63.080, 57.745],
    ["M9", 63.080, 60.245],
    ["M9", 63.080, 62.745],
    ["M9", 63.080, 65.245],
    ["M9", 53.080, 95.245],
    ["M9", 53.080, 97.745],
    ["M9", 53.080, 100.245],
    ["M9", 53.080, 102.745],
    ["M9", 53.080, 105.245],
    ["M9", 53.080, 107.745],
    ["M9", 53.080, 110.245],
    ["M9", 53.080, 112.745],
    ["M9", 53.080, 115.245],
    ["M9", 63.080, 95.245],
    ["M9", 63.080, 97.745],
    ["M9", 63.080, 100.245],
    ["M9", 63.080, 102.745],
    ["M9", 63.080, 105.245],
    ["M9", 63.080, 107.745],
    ["M9", 63.080, 110.245],
    ["M9", 63.080, 112.745],
    ["M9", 63.080, 115.245],
    ["M9", 53.080, 145.245],
    ["M9", 53.080, 147.745],
    ["M9", 53.080, 150.245],
    ["M9", 53.080, 152.745],
    ["M9", 53.080, 155.245],
    ["M9", 53.080, 157.745],
    ["M9", 53.080, 160.245],
    ["M9", 53.080, 162.745],
    ["M9", 53.080, 165.245],
    ["M9", 63.080, 145.245],
    ["M9", 63.080, 147.745],
    ["M9", 63.080, 150.245],
    ["M9", 63.080, 152.745],
    ["M9", 63.080, 155.245],
    ["M9", 63.080, 157.745],
    ["M9", 63.080, 160.245],
    ["M9", 63.080, 162.745],
    ["M9", 63.080, 165.245],
    ["M9", 103.080, 45.245],
    ["M9", 103.080, 47.745],
    ["M9", 103.080, 50.245],
    ["M9", 103.080, 52.745],
    ["M9", 103.080, 55.245],
    ["M9", 103.080, 57.745],
    ["M9", 103.080, 60.245],
    ["M9", 103.080, 62.745],
    ["M9", 103.080, 65.245],
    ["M9", 113.080, 45.245],
    ["M9", 113.080, 47.745],
    ["M9", 113.080, 50.245],
    ["M9", 113.080, 52.745],
    ["M9", 113.080, 55.245],
    ["M9", 113.080, 57.745],
    ["M9", 113.080, 60.245],
    ["M9", 113.080, 62.745],
    ["M9", 113.080, 65.245],
    ["M9", 103.080, 95.245],
    ["M9", 103.080, 97.745],
    ["M9", 103.080, 100.245],
    ["M9", 103.080, 102.745],
    ["M9", 103.080, 105.245],
    ["M9", 103.080, 107.745],
    ["M9", 103.080, 110.245],
    ["M9", 103.080, 112.745],
    ["M9", 103.080, 115.245],
    ["M9", 113.080, 95.245],
    ["M9", 113.080, 97.745],
    ["M9", 113.080, 100.245],
    ["M9", 113.080, 102.745],
    ["M9", 113.080, 105.245],
    ["M9", 113.080, 107.745],
    ["M9", 113.080, 110.245],
    ["M9", 113.080, 112.745],
    ["M9", 113.080, 115.245],
    ["M9", 103.080, 145.245],
    ["M9", 103.080, 147.745],
    ["M9", 103.080, 150.245],
    ["M9", 103.080, 152.745],
    ["M9", 103.080, 155.245],
    ["M9", 103.080, 157.745],
    ["M9", 103.080, 160.245],
    ["M9", 103.080, 162.745],
    ["M9", 103.080, 165.245],
    ["M9", 113.080, 145.245],
    ["M9", 113.080, 147.745],
    ["M9", 113.080, 150.245],
    ["M9", 113.080, 152.745],
    ["M9", 113.080, 155.245],
    ["M9", 113.080, 157.745],
    ["M9", 113.080, 160.245],
    ["M9", 113.080, 162.745],
    ["M9", 113.080, 165.245],
    ["M9", 153.080, 45.245],
    ["M9", 153.080, 47.745],
    ["M9", 153.080, 50.245],
    ["M9", 153.080, 52.745],
    ["M9", 153.080, 55.245],
    ["M9", 153.080, 57.745],
    ["M9", 153.080, 60.245],
    ["M9", 153.080, 62.745],
    ["M9", 153.080, 65.245],
    ["M9", 163.080, 45.245],
    ["M9", 163.080, 47.745],
    ["M9", 163.080, 50.245],
    ["M9", 163.080, 52.745],
    ["M9", 163.080, 55.245],
    ["M9", 163.080, 57.745],
    ["M9", 163.080, 60.245],
    ["M9", 163.080, 62.745],
    ["M9", 163.080, 65.245],
    ["M9", 153.080, 95.245],
    ["M9", 153.080, 97.745],
    ["M9", 153.080, 100.245],
    ["M9", 153.080, 102.745],
    ["M9", 153.080, 105.245],
    ["M9", 153.080, 107.745],
    ["M9", 153.080, 110.245],
    ["M9", 153.080, 112.745],
    ["M9", 153.080, 115.245],
    ["M9", 163.080, 95.245],
    ["M9", 163.080, 97.745],
    ["M9", 163.080, 100.245],
    ["M9", 163.080, 102.745],
    ["M9", 163.080, 105.245],
    ["M9", 163.080, 107.745],
    ["M9", 163.080, 110.245],
    ["M9", 163.080, 112.745],
    ["M9", 163.080, 115.245],
    ["M9", 153.080, 145.245],
    ["M9", 153.080, 147.745],
    ["M9", 153.080, 150.245],
    ["M9", 153.080, 152.745],
    ["M9", 153.080, 155.245],
    ["M9", 153.080, 157.745],
    ["M9", 153.080, 160.245],
    ["M9", 153.080, 162.745],
    ["M9", 153.080, 165.245],
    ["M9", 163.080, 145.245],
    ["M9", 163.080, 147.745],
    ["M9", 163.080, 150.245],
    ["M9", 163.080, 152.745],
    ["M9", 163.080, 155.245],
    ["M9", 163.080, 157.745],
    ["M9", 163.080, 160.245],
    ["M9", 163.080, 162.745],
    ["M9", 163.080, 165.245],
    ["M9", 203.080, 45.245],
    ["M9", 203.080, 47.745],
    ["M9", 203.080, 50.245],
    ["M9", 203.080, 52.745],
    ["M9", 203.080, 55.245],
    ["M9", 203.080, 57.745],
    ["M9", 203.080, 60.245],
    ["M9", 203.080, 62.745],
    ["M9", 203.080, 65.245],
    ["M9", 213.080, 45.245],
    ["M9", 213.080, 47.745],
    ["M9", 213.080, 50.245],
    ["M9", 213.080, 52.745],
    ["M9", 213.080, 55.245],
    ["M9", 213.080, 57.745],
    ["M9", 213.080, 60.245],
    ["M9", 213.080, 62.745],
    ["M9", 213.080, 65.245],
    ["M9", 203.080, 95.245],
    ["M9", 203.080, 97.745],
    ["M9", 203.080, 100.245],
    ["M9", 203.080, 102.745],
    ["M9", 203.080, 105.245],
    ["M9", 203.080, 107.745],
    ["M9", 203.080, 110.245],
    ["M9", 203.080, 112.745],
    ["M9", 203.080, 115.245],
    ["M9", 213.080, 95.245],
    ["M9", 213.080, 97.745],
    ["M9", 213.080, 100.245],
    ["M9", 213.080, 102.745],
    ["M9", 213.080, 105.245],
    ["M9", 213.080, 107.745],
    ["M9", 213.080, 110.245],
    ["M9", 213.080, 112.745],
    ["M9", 213.080, 115.245],
    ["M9", 203.080, 145.245],
    ["M9", 203.080, 147.745],
    ["M9", 203.080, 150.245],
    ["M9", 203.080, 152.745],
    ["M9", 203.080, 155.245],
    ["M9", 203.080, 157.745],
    ["M9", 203.080, 160.245],
    ["M9", 203.080, 162.745],
    ["M9", 203.080, 165.245],
    ["M9", 213.080, 145.245],
    ["M9", 213.080, 147.745],
    ["M9", 213.080, 150.245],
    ["M9", 213.080, 152.745],
    ["M9", 213.080, 155.245],
    ["M9", 213.080, 157.745],
    ["M9", 213.080, 160.245],
    ["M9", 213.080, 162.745],
    ["M9", 213.080, 165.245],
]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every AXI access is answered with OKAY, unmapped reads included"

[[allow]]
what = "constant_output"
names = ["xfm_coef_info[19]"]
reason = "the transform-skip flag of the info word is carried on rec_info only and reads 0 on the transform port"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the registers are 32-bit words, so the byte offset within a word is not decoded"

[[allow]]
what = "unread_input"
names = ["prs_tu_data[54]", "prs_tu_data[55]", "prs_tu_data[56]", "prs_tu_data[57]", "prs_tu_data[58]",
         "prs_tu_data[59]", "prs_tu_data[60]", "prs_tu_data[61]", "prs_tu_data[62]", "prs_tu_data[63]"]
reason = "bits 63:54 of the unit descriptor are reserved"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "each reset is asynchronous to its domain's clock and enters its own two-flop synchronizer"
