include = ["signoff/bfwc.limits.toml", "signoff/bfwc_common.toml", "signoff/bfwc_a0_rtl.toml"]
design = "design.json"

[files]
synth = "build/synth/bfwc.v"
def = "build/flow/final/bfwc.def"
gds = "build/flow/final/bfwc.gds"

# MODES
# The functional constraints take clk's period from BFWC_CLK_PERIOD_PS, in ps: A0's 900 MHz.
[[mode]]
name = "func"
sdc = ["constraints/bfwc_func.sdc"]
vars = { BFWC_CLK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/bfwc_shift.sdc"]
