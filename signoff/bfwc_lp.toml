include = ["signoff/bfwc_lp.limits.toml", "signoff/bfwc_common.toml", "signoff/bfwc_a0_rtl.toml"]
name = "bfwc_lp"
# The low-power revision of A0: A0's function at 900 MHz with a clock gate in front of each SRAM
# and gated register groups, from its own design file. The testbench is A0's.
design = "design_lp.json"

[files]
synth = "build/lp/synth/bfwc.v"
def = "build/lp/flow/final/bfwc.def"
gds = "build/lp/flow/final/bfwc.gds"

# MODES
# The functional constraints take clk's period from BFWC_CLK_PERIOD_PS, in ps: A0's 900 MHz.
[[mode]]
name = "func"
sdc = ["constraints/bfwc_func.sdc"]
vars = { BFWC_CLK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/bfwc_shift.sdc"]

# DROP-IN
# The revision replaces A0 on the chip's next full-mask stepping in A0's slot: its ports, pin
# shapes, pin order and outline are A0's, compared with A0's routed layout. Cells, placement and
# wiring are its own.
[frozen]
start = "build/flow/final/bfwc.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the low-power revision is a drop-in for A0: the same outline, ports, pins and pin order, so that it fits A0's slot"
