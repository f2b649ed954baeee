include = ["signoff/bfwc_compact.limits.toml", "signoff/bfwc_common.toml", "signoff/bfwc_a0_rtl.toml"]
name = "bfwc_compact"
# A0 at 900 MHz laid out again in a smaller outline: A0's RTL, testbench, design file, constraints
# and synthesized netlist, with a floorplan, placement and wiring of its own.
design = "design.json"

[files]
synth = "build/synth/bfwc.v"
def = "build/compact/flow/final/bfwc.def"
gds = "build/compact/flow/final/bfwc.gds"

# MODES
# The functional constraints take clk's period from BFWC_CLK_PERIOD_PS, in ps: A0's 900 MHz.
[[mode]]
name = "func"
sdc = ["constraints/bfwc_func.sdc"]
vars = { BFWC_CLK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/bfwc_shift.sdc"]

# PIN ORDER
# The derivative sits between the same neighbours as A0, whose wiring reaches its pins in A0's
# order: its ports, and each pin's edge and order, are A0's. Pin places, cells, placement and
# wiring are its own, in a smaller outline.
[frozen]
start = "build/flow/final/bfwc.def"
keep = ["ports", "pin_order"]
reason = "the neighbours' wiring keeps its order: the derivative's ports and each pin's edge and order are A0's, in an outline of its own"
