# Top level: the specification's limits
kind = "block"
kit = "asap7"

# ceiling: twice the estimate of 16,000 cells of the top's own
cells = 32000

[limits]
# 3% per rail at 1.25 times the workload is 2.4% at the workload itself,
# shared 0.3% to the partition and 2.1% to the top
ir_drop_pct = 2.1

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 0.8

# core clock, the HBM3 pin rate over eight
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.040]

# five 100 MHz shift and capture phases divided from scan_clk
[[timing.clock]]
name = "scan_phase*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "tck"
period_ns = 20.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.040]

# fabric side, north edge
[[timing.port]]
name = "post_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

# feature-fetch through-bus, west in and east out
[[timing.port]]
name = "feat_*"
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]

# sustained workload at half occupancy, postings accepted per cycle
[[goal]]
figure = "bench_sustained_rate"
min = 3.0

# Outline set at RTL freeze. Four partitions at 52% utilization (about
# 6,300 um2 each, two halves of two bank columns of two) in one row with
# channels of at most 12 um, a north strip sized by its east-west wires,
# the test strip and the through-bus stage columns, in a rectangle near
# 2.5:1, come to about 60,000 um2 (387 x 155 um).
[[goal]]
figure = "die_area_um2"
max = 65000
