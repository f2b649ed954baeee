# ENVIRONMENT
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it carries a wider derate than the cells. The master is
# SRAM_MASTER where a configuration names one, and A0's otherwise.
set sram_master fakeram7_256x32
if {[info exists ::env(SRAM_MASTER)]} {
  set sram_master $::env(SRAM_MASTER)
}
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram_master]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram_master]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# RESETS
# Both resets assert asynchronously and are released through synchronizers, and they also gate
# csi_ready, wgt_valid and reg_ack directly. Each assertion is bounded to one period of its own
# clock, port budgets included, and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CROSSINGS
# The register bridge hands levels between clk and reg_clk through two-flop synchronizers, with
# address, data and read data held stable meanwhile. Each direction is bounded to one clk period,
# which is less than the synchronizer latency, and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
