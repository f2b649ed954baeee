kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
mode = "func"
corner = "SS"
macro_mw.fakeram7_256x34 = 4.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# PORT BUDGETS
[[timing.port]]
name = "csi_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "wgt_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT
[[goal]]
figure = "lane_cycles_per_precoder"
value = "bench_precoder_cycles * bench_lanes"
max = 65536

# PARITY
# Every bank in each half and every bit position is injected, and every injected word that is read is flagged.
[[goal]]
figure = "bench_parity_injected"
min = 34

[[goal]]
figure = "bench_parity_missed"
max = 0

# OUTLINE
# A0's outline: die 348.192 x 83.16 um.
[[goal]]
figure = "die_area_um2"
max = 28956
