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

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in shift the raw resets reach the synchronous resets directly; the tester holds them inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.request", "u_reg_cdc.acknowledge", "u_reg_cdc.reg_up", "u_reg_cdc.core_up"]
reason = "the register port's level request and acknowledge, and each side's reset state, cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.held_we", "u_reg_cdc.held_addr", "u_reg_cdc.held_wdata", "u_reg_cdc.held_rdata"]
reason = "the captured request and the read data are held stable while the crossed request or acknowledge is high"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is held constant in each mode by the tester"
