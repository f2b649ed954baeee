# PIN SIDES
# CSI reports arrive from the uplink decoder to the north, over the CSI unit at
# the west end of the SRAM row; weights leave south under the output unit;
# register port, clocks, resets and test pins enter from the west.
set unit_left 12.0
set unit_right [expr {$::env(SRAM_ROW_X) - 2.0}]

set west_ports {}
foreach port [get_ports {reg_* clk reg_clk rst_n reg_rst_n test_mode scan_*}] {
  lappend west_ports [get_name $port]
}
set_io_pin_constraint -pin_names [get_ports csi_*] -region top:${unit_left}-${unit_right}
set_io_pin_constraint -pin_names [get_ports wgt_*] -region bottom:${unit_left}-${unit_right}
set_io_pin_constraint -pin_names $west_ports -region left:*

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
