include = ["signoff/bfwc.limits.toml", "signoff/bfwc_common.toml"]
design = "design.json"

[files]
synth = "build/synth/bfwc.v"
def = "build/flow/final/bfwc.def"
gds = "build/flow/final/bfwc.gds"
