# CLOCKS
# The clk period of the speed grade, in ps: 1111 (900 MHz) for A0 and A1, and 1000 for the 1 GHz
# grade bfwc_1g. The Makefile sets BFWC_CLK_PERIOD_PS for each grade, and each sign-off
# configuration sets it for its modes; a session without it stops here.
if {![info exists ::env(BFWC_CLK_PERIOD_PS)]} {
  error "BFWC_CLK_PERIOD_PS is not set: the clk period of the speed grade, in ps"
}
set clk_period $::env(BFWC_CLK_PERIOD_PS)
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
# The layout keeps scan_en and test_mode free, so that shift paths get hold repair together with
# the functional ones. test_mode is static in use, so it is bounded to one shift period and has
# no hold check.
set_max_delay 10000 -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

source [file join [file dirname [info script]] bfwc_common.sdc]

# CSI STREAM
set outside [at_mean_arrival clk]
set csi_inputs [get_ports {csi_valid csi_last csi_data*}]
set_input_delay {*}$outside -max 400 $csi_inputs
set_input_delay {*}$outside -min 0 $csi_inputs
set_output_delay {*}$outside -max 400 [get_ports csi_ready]
set_output_delay {*}$outside -min 0 [get_ports csi_ready]

# WEIGHT STREAM
set wgt_outputs [get_ports {wgt_valid wgt_last wgt_data* wgt_tag*}]
set_input_delay {*}$outside -max 450 [get_ports wgt_ready]
set_input_delay {*}$outside -min 0 [get_ports wgt_ready]
set_output_delay {*}$outside -max 450 $wgt_outputs
set_output_delay {*}$outside -min 0 $wgt_outputs

# SCAN PORTS ON CLK
# Chains 0 to 14 run on clk and are held here to the CSI budget, as is scan_en at the clk
# registers, so that it gets a buffer tree.
set clk_scan_inputs [get_ports {
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
}]
set clk_scan_outputs [get_ports {
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
}]
set_input_delay {*}$outside -max 400 $clk_scan_inputs
set_input_delay {*}$outside -min 0 $clk_scan_inputs
set_input_delay {*}$outside -max 400 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max 400 $clk_scan_outputs
set_output_delay {*}$outside -min 0 $clk_scan_outputs

# REGISTER PORT
# Chain 15 runs on reg_clk and is held here to the register port's budget.
set outside [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[15]}]
set reg_outputs [get_ports {reg_ack reg_rdata* scan_out[15]}]
set_input_delay {*}$outside -max 4000 $reg_inputs
set_input_delay {*}$outside -min 0 $reg_inputs
set_output_delay {*}$outside -max 4000 $reg_outputs
set_output_delay {*}$outside -min 0 $reg_outputs

# SCAN ENABLE AT THE REGISTER PORT
# scan_en reaches chain 15's reg_clk registers too, where it is held to the register port's
# budget. Its clk budget would otherwise be timed into them through the clk to reg_clk bound
# (about -50 ps at 1 GHz), and its reg_clk budget into the clk registers through the reverse one:
# paths of neither mode, since func holds scan_en at 0 and shift times every register against
# its own clock at 10 ns. Both are cut, each between scan_en and the other clock's registers only.
set_input_delay {*}$outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
