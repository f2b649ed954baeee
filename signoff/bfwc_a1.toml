include = ["signoff/bfwc.limits.toml", "signoff/bfwc_common.toml"]
design = "design_a1.json"

[files]
synth = "build/a1/synth/bfwc.v"
def = "build/a1/final/bfwc.def"
gds = "build/a1/final/bfwc.gds"

# MODES
# The functional constraints take clk's period from BFWC_CLK_PERIOD_PS, in ps: A1 keeps A0's 900 MHz.
[[mode]]
name = "func"
sdc = ["constraints/bfwc_func.sdc"]
vars = { BFWC_CLK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/bfwc_shift.sdc"]

# RESPIN
# A1 is A0's routed layout changed from V1 up. The spares are A0's placed cells, so no cell is
# excepted.
[frozen]
start = "build/flow/final/bfwc.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["M1"]
reason = "A1 is a metal-only change of A0: spares are rewired from V1 up"

# A1'S OWN TARGETS
# Spare gates used by each change, as the project's spare count finds them on the routed
# netlists, and the setup slack into the pivot input stage at SS, as the project's pivot check
# times it; make signoff-a1 passes them with -D. Run without them, the goals fail.
[vars]
floor_spare_gates = "99"
status_spare_gates = "99"
pivot_stage_slack_ps = "-1"

[[goal]]
figure = "floor_spare_gates"
value = "$floor_spare_gates"
max = 30

[[goal]]
figure = "status_spare_gates"
value = "$status_spare_gates"
max = 30

[[goal]]
figure = "pivot_stage_slack_ps"
value = "$pivot_stage_slack_ps"
min = 0
