include = ["signoff/bfwc.limits.toml", "signoff/bfwc_common.toml", "signoff/bfwc_a0_rtl.toml"]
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
# A1 is A0's routed layout changed from V1 up, with A0's cells, places and masters. The listed
# nets are those whose V1 vias the change adds or removes, as the M1 item printed them in runs
# with a shorter list (runs/eco_a1_frozen_except.rst). The change's own nets carry the prefix a1_.
[frozen]
start = "build/flow/final/bfwc.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["M1"]
except = ["a1_*", "_0200_", "_0201_", "_0202_", "_0203_", "_0204_", "_0205_", "_0206_", "_0207_",
  "net12232", "net3676", "net3681", "scan_chain_6_spare_3_flop_0", "spare_0_low_7",
  "spare_10_low_0", "spare_10_low_1", "spare_10_low_2", "spare_10_low_4", "spare_2_low_7",
  "spare_3_low_0", "spare_3_low_1", "spare_3_low_2", "spare_3_low_3", "spare_3_low_4",
  "spare_3_low_5", "spare_3_low_7", "spare_3_low_8", "u_pivot._0301_", "u_pivot._0302_",
  "u_pivot._0303_", "u_pivot._0304_", "u_pivot._0305_", "u_pivot._0307_", "u_pivot._0308_",
  "u_pivot._0321_", "u_pivot._0421_", "u_pivot._0422_", "u_pivot._0424_", "u_pivot._0425_",
  "u_pivot._0433_", "u_pivot._2479_", "u_regs._0017_", "u_regs._0021_", "u_regs._0050_",
  "u_regs._0131_"]
reason = "A1 rewires spares from V1 up. Its new and removed V1 vias land on M1 pins of unchanged cells: the change's own nets (a1_*), the nets of A0 that it taps or leaves, the tie nets of the spares that it uses, and nets beside its long routes that the router moved. M1 on these nets is held by make layer-check, which finds the merged GDS layers from the wells to M1 equal to A0's."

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
