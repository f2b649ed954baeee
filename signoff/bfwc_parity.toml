include = ["signoff/bfwc_parity.limits.toml", "signoff/bfwc_common.toml"]
name = "bfwc_parity"
# The parity derivative of A0: A0's function at 900 MHz with a parity bit on each half of every
# SRAM word, in 256x34 SRAMs, from its own design file. RTL and testbench are A0's with the
# patches of parity/ applied.
design = "design_parity.json"

[files]
synth = "build/parity/synth/bfwc.v"
def = "build/parity/flow/final/bfwc.def"
gds = "build/parity/flow/final/bfwc.gds"

# MODES
# The functional constraints take clk's period from BFWC_CLK_PERIOD_PS, in ps: A0's 900 MHz. Both
# modes name the derivative's SRAM master, which carries the wider derate of a typical-only view;
# without SRAM_MASTER the constraints derate A0's.
[[mode]]
name = "func"
sdc = ["constraints/bfwc_func.sdc"]
vars = { BFWC_CLK_PERIOD_PS = "1111", SRAM_MASTER = "fakeram7_256x34" }

[[mode]]
name = "shift"
sdc = ["constraints/bfwc_shift.sdc"]
vars = { SRAM_MASTER = "fakeram7_256x34" }

# DROP-IN
# The derivative takes A0's slot: its ports, pin shapes, pin order and outline are A0's, compared
# with A0's routed layout. Cells, placement and wiring are its own.
[frozen]
start = "build/flow/final/bfwc.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the parity derivative is a drop-in for A0: the same outline, ports, pins and pin order, so that it fits A0's slot"

# MEMORIES
[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

# A0's SRAM is named only for its view: the [frozen] table reads A0's routed layout, whose banks
# are fakeram7_256x32. No instance of the derivative uses it.
[[macro]]
name = "fakeram7_256x32"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[15]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]"]
reason = "PARITY_INJECT uses write data bits 31 and 27:16, and no other field reaches above bit 14, so bits 15 and 30:28 are reserved and written nowhere"
