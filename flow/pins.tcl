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
# A configuration that takes A0's place on the chip reads every signal pin from A0's DEF
# (PIN_SOURCE_DEF), because the pin placer orders the pins by the configuration's own netlist and
# placement. PIN_SOURCE_MODE shapes (the 1 GHz grade, same outline) copies each pin's layer, shape
# and place. PIN_SOURCE_MODE order (the compact derivative, a smaller outline) keeps each pin's
# edge, layer, shape and order: north and south pins keep their x, and the pins of the west and
# east edges are spread again over the shorter edge, on their layer's tracks and no closer than
# on A0.
if {[info exists ::env(PIN_SOURCE_DEF)] && $::env(PIN_SOURCE_DEF) ne ""} {
  set pin_mode [expr {[info exists ::env(PIN_SOURCE_MODE)] ? $::env(PIN_SOURCE_MODE) : "shapes"}]
  if {$pin_mode ni {shapes order}} {
    utl::error FLW 980 "PIN_SOURCE_MODE is shapes or order, not $pin_mode"
  }
  set channel [open $::env(PIN_SOURCE_DEF)]
  set text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS ([0-9]+) ;} $text -> units]} {
    utl::error FLW 976 "$::env(PIN_SOURCE_DEF) has no units"
  }
  if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pins]} {
    utl::error FLW 977 "$::env(PIN_SOURCE_DEF) has no pins"
  }
  if {![regexp {DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \) ;} $text -> \
      source_left source_bottom source_right source_top]} {
    utl::error FLW 981 "$::env(PIN_SOURCE_DEF) has no die area"
  }

  # Source pins: name, layer, center, size and edge, in um
  set source_pins {}
  set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)\s+\+ PLACED \( (-?[0-9]+) (-?[0-9]+) \) N ;}
  foreach {match name layer x0 y0 x1 y1 x y} [regexp -all -inline -- $pattern $pins] {
    set name [string map {\\ {}} $name]
    set gaps [dict create \
      west [expr {$x + $x0 - $source_left}] east [expr {$source_right - $x - $x1}] \
      south [expr {$y + $y0 - $source_bottom}] north [expr {$source_top - $y - $y1}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    lappend source_pins [dict create name $name layer $layer edge $edge \
      x [expr {($x + ($x0 + $x1) / 2.0) / $units}] y [expr {($y + ($y0 + $y1) / 2.0) / $units}] \
      width [expr {($x1 - $x0) / double($units)}] height [expr {($y1 - $y0) / double($units)}]]
  }
  set ports [lsort [lmap port [get_ports *] {get_name $port}]]
  if {[lsort [lmap pin $source_pins {dict get $pin name}]] ne $ports} {
    utl::error FLW 978 "the pins of $::env(PIN_SOURCE_DEF) ([llength $source_pins]) differ from the design's ports ([llength $ports])"
  }

  if {$pin_mode eq "order"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_left [expr {[$die xMin] / double($dbu)}]
    set die_bottom [expr {[$die yMin] / double($dbu)}]
    set die_right [expr {[$die xMax] / double($dbu)}]
    set die_top [expr {[$die yMax] / double($dbu)}]
    set top_shift [expr {$die_top - $source_top / double($units)}]
    set right_shift [expr {$die_right - $source_right / double($units)}]
    set moved {}
    foreach pin $source_pins {
      switch [dict get $pin edge] {
        north {dict set pin y [expr {[dict get $pin y] + $top_shift}]}
        east {dict set pin x [expr {[dict get $pin x] + $right_shift}]}
      }
      lappend moved $pin
    }
    set source_pins $moved

    # West and east: the same order, spread in proportion between the lowest pin and the same
    # distance below the top edge as on A0, snapped to the track that the source pins share
    foreach side {west east} {
      set side_pins {}
      foreach pin $source_pins {
        if {[dict get $pin edge] eq $side} {
          lappend side_pins [list [dict get $pin y] $pin]
        }
      }
      set side_pins [lmap item [lsort -real -index 0 $side_pins] {lindex $item 1}]
      if {[llength $side_pins] < 2} {
        continue
      }
      set layer [dict get [lindex $side_pins 0] layer]
      set pitch [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / double($dbu)}]
      set offset [expr {fmod([dict get [lindex $side_pins 0] y], $pitch)}]
      set spacing Inf
      set previous {}
      foreach pin $side_pins {
        if {[dict get $pin layer] ne $layer || abs(fmod([dict get $pin y], $pitch) - $offset) > 1e-6} {
          utl::error FLW 982 "$side pin [dict get $pin name] is not on the $layer track of the other $side pins"
        }
        if {$previous ne ""} {
          set spacing [expr {min($spacing, [dict get $pin y] - $previous)}]
        }
        set previous [dict get $pin y]
      }
      set low [dict get [lindex $side_pins 0] y]
      set high [dict get [lindex $side_pins end] y]
      set new_high [expr {$high + $top_shift}]
      set scale [expr {($new_high - $low) / ($high - $low)}]
      set places {}
      foreach pin $side_pins {
        set y [expr {$low + ([dict get $pin y] - $low) * $scale}]
        lappend places [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
      }
      # Keep A0's closest spacing: push up from the bottom, then down from the top
      set count [llength $places]
      for {set i 1} {$i < $count} {incr i} {
        lset places $i [expr {max([lindex $places $i], [lindex $places [expr {$i - 1}]] + $spacing)}]
      }
      lset places end [expr {min([lindex $places end], $new_high)}]
      for {set i [expr {$count - 2}]} {$i >= 0} {incr i -1} {
        lset places $i [expr {min([lindex $places $i], [lindex $places [expr {$i + 1}]] - $spacing)}]
      }
      if {[lindex $places 0] < $low - 1e-6} {
        utl::error FLW 983 "the $count $side pins do not fit between $low and $new_high um at $spacing um"
      }
      set names [lmap pin $side_pins {dict get $pin name}]
      set moved {}
      foreach pin $source_pins {
        set index [lsearch -exact $names [dict get $pin name]]
        if {$index >= 0} {
          dict set pin y [lindex $places $index]
        }
        lappend moved $pin
      }
      set source_pins $moved
      utl::info FLW 984 [format "%d %s pins on %s from %.3f to %.3f um, at least %.3f um apart" \
        $count $side $layer $low [lindex $places end] $spacing]
    }

    foreach pin $source_pins {
      set x [dict get $pin x]
      set y [dict get $pin y]
      if {$x < $die_left || $x > $die_right || $y < $die_bottom || $y > $die_top} {
        utl::error FLW 985 "pin [dict get $pin name] at $x $y lies outside the die"
      }
    }
  }

  foreach pin $source_pins {
    place_pin -pin_name [dict get $pin name] -layer [dict get $pin layer] \
      -location [list [dict get $pin x] [dict get $pin y]] \
      -pin_size [list [dict get $pin width] [dict get $pin height]]
  }
  utl::info FLW 979 "[llength $source_pins] pins placed from $::env(PIN_SOURCE_DEF) by $pin_mode"
} else {
  set_io_pin_constraint -pin_names [get_ports csi_*] -region top:${unit_left}-${unit_right}
  set_io_pin_constraint -pin_names [get_ports wgt_*] -region bottom:${unit_left}-${unit_right}
  set_io_pin_constraint -pin_names $west_ports -region left:*

  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
}
