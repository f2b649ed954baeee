include = "signoff/bfwc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/bfwc.v"
def = "build/flow/final/bfwc.def"
gds = "build/flow/final/bfwc.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bfwc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfwc_shift.sdc"]

# TEST PORT BUDGETS
# The scan ports are the project's own. In func they carry the budgets of the interface
# whose clock they share (the reg_clk chain is index 15). Shift runs at 10 ns with 2 ns
# budgets on every port.
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# MEMORIES
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"
