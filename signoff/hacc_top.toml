# Sign-off of hacc_top with its four hardened slices
include = ["signoff/hacc_top.limits.toml", "signoff/hacc_top_bumps.toml", "signoff/hacc_top_common.toml"]
design = "design.json"

[files]
synth = "build/hacc_top/synth.v"
def = "build/hacc_top/final.def"
gds = "build/hacc_top/final.gds"

