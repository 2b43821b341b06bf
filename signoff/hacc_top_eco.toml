# Sign-off of hacc_top after the highest-score ECO on the routed top of
# release 1.3.1: the patched RTL, model and bench from eco/, the ECO's
# layout, and the frozen comparison with the release's layout
include = ["signoff/hacc_top.limits.toml", "signoff/hacc_top_bumps.toml", "signoff/hacc_top_common.toml",
  "signoff/hacc_top_eco_frozen.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# No cell of the release moves, and the ECO adds at most twice the cells
# that synthesis of the patch adds to the release's netlist. Placed cells
# leave fill, taps and antenna cells out. Release 1.3.1's top has 30,272
# placed cells and 18,634 cells from synthesis.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "eco_cells_over_twice_patch"
value = "(placed_cells - 30272) - 2 * (synth_cells - 18634)"
max = 0

# floors of release 1.3.1
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.005
