# CLOCKS
set clk_period 10000
set reg_clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Clocks stay ideal until the flow sets clock_tree_built and reads this file again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset synchronizers are bypassed, so the raw resets reach the logic.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] bfwc_common.sdc]

# PORTS ON CLK
# Every port gets a fifth of the shift period outside the block. Chains 0 to 14 run on clk.
set outside [at_mean_arrival clk]
set clk_inputs [get_ports {
  csi_valid csi_last csi_data* wgt_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
}]
set clk_outputs [get_ports {
  csi_ready wgt_valid wgt_last wgt_data* wgt_tag*
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
}]
set_input_delay {*}$outside -max 2000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 2000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# PORTS ON REG_CLK
# Chain 15 runs on reg_clk.
set outside [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[15]}]
set reg_outputs [get_ports {reg_ack reg_rdata* scan_out[15]}]
set_input_delay {*}$outside -max 2000 $reg_inputs
set_input_delay {*}$outside -min 0 $reg_inputs
set_output_delay {*}$outside -max 2000 $reg_outputs
set_output_delay {*}$outside -min 0 $reg_outputs
