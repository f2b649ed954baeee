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

# PINS FROM A0
# A grade that must fit A0's slot takes every signal pin's layer, shape and place from A0's
# placed DEF (PIN_SOURCE_DEF), because the pin placer orders the pins by the grade's own netlist.
if {[info exists ::env(PIN_SOURCE_DEF)] && $::env(PIN_SOURCE_DEF) ne ""} {
  set channel [open $::env(PIN_SOURCE_DEF)]
  set text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS ([0-9]+) ;} $text -> units]} {
    utl::error FLW 976 "$::env(PIN_SOURCE_DEF) has no units"
  }
  if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pins]} {
    utl::error FLW 977 "$::env(PIN_SOURCE_DEF) has no pins"
  }
  set placed {}
  set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)\s+\+ PLACED \( (-?[0-9]+) (-?[0-9]+) \) N ;}
  foreach {match name layer x0 y0 x1 y1 x y} [regexp -all -inline -- $pattern $pins] {
    set name [string map {\\ {}} $name]
    set center [list [expr {($x + ($x0 + $x1) / 2.0) / $units}] [expr {($y + ($y0 + $y1) / 2.0) / $units}]]
    set size [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
    place_pin -pin_name $name -layer $layer -location $center -pin_size $size
    lappend placed $name
  }
  set ports [lsort [lmap port [get_ports *] {get_name $port}]]
  if {[lsort $placed] ne $ports} {
    utl::error FLW 978 "the pins of $::env(PIN_SOURCE_DEF) ([llength $placed]) differ from the design's ports ([llength $ports])"
  }
  utl::info FLW 979 "[llength $placed] pins placed as in $::env(PIN_SOURCE_DEF)"
} else {
  set_io_pin_constraint -pin_names [get_ports csi_*] -region top:${unit_left}-${unit_right}
  set_io_pin_constraint -pin_names [get_ports wgt_*] -region bottom:${unit_left}-${unit_right}
  set_io_pin_constraint -pin_names $west_ports -region left:*

  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
}
