# Sign-off of the hacc_slice partition
include = "signoff/hacc_slice.limits.toml"
design = "designs/hacc_slice.json"

[files]
synth = "build/hacc_slice/synth.v"
def = "build/hacc_slice/final.def"
gds = "build/hacc_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hacc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hacc_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hacc_slice_capture.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# not in the partition, but its bench is the top's, which holds the spill
# banks
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# scan, stitched in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0, scan_in = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched after placement, and the RTL ties scan_out low"

# Port budgets of the partition, the project's own. In functional mode each
# side of the boundary gets about half of the period, and rst_n 300 ps outside
# so that its tree inside has the rest. In the test modes the slice's phase
# and the top's phase 0 can come as close as 1.5 ns, and each side keeps its
# functional share of that window. The constraints give the derivation.

# The slice is fed over its M5 supply pins, which the top's M6 straps cross
# along their whole length, so power.sources stays at that default.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift", "capture"]
input_ns = [0.5, 5.0]
output_ns = [0.0, 1.5]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [1.5, 9.1]
output_ns = [0.0, 9.1]

# driven by a mid-size buffer into a short route
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
