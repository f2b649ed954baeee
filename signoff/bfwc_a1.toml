include = ["signoff/bfwc.limits.toml", "signoff/bfwc_common.toml"]
design = "design_a1.json"

[files]
synth = "build/a1/synth/bfwc.v"
def = "build/a1/final/bfwc.def"
gds = "build/a1/final/bfwc.gds"
