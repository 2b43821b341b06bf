# Table slice partition: the specification's limits
kind = "block"
kit = "asap7"

# ceiling: twice the estimate of 21,000 cells
cells = 42000

[limits]
# 3% per rail at 1.25 times the workload is 2.4% at the workload itself,
# shared 0.3% to the partition and 2.1% to the top
ir_drop_pct = 0.3

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

# in the test modes the clock port carries one 100 MHz shift phase
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.040]

# Outline set at RTL freeze: cells, repair and the eight banks at 52%
# utilization, with the core margins, come to about 6,300 um2.
[[goal]]
figure = "die_area_um2"
max = 6500
