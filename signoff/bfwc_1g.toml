include = ["signoff/bfwc_1g.limits.toml", "signoff/bfwc_common.toml", "signoff/bfwc_a0_rtl.toml"]
name = "bfwc_1g"
# The 1 GHz speed grade of A0: A0's RTL and testbench, with clk at 1.000 ns in the grade's own
# design file, so that the bench, the workload's activity and power run at the grade's clock.
design = "design_1g.json"

[files]
synth = "build/1g/synth/bfwc.v"
def = "build/1g/flow/final/bfwc.def"
gds = "build/1g/flow/final/bfwc.gds"

# MODES
# The functional constraints take clk's period from BFWC_CLK_PERIOD_PS, in ps: the grade's 1 GHz.
[[mode]]
name = "func"
sdc = ["constraints/bfwc_func.sdc"]
vars = { BFWC_CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/bfwc_shift.sdc"]

# DROP-IN
# The grade fits A0's slot on the chip: its ports, pin shapes, pin order and outline are A0's,
# compared with A0's routed layout. Cells, placement and wiring are the grade's own.
[frozen]
start = "build/flow/final/bfwc.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1 GHz grade is a drop-in for A0: the same outline, ports, pins and pin order, so that either grade fits the same slot"
