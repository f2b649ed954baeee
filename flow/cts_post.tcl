# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own beside it, of the same cell as
# the ungated leaf buffer nearest to the pin and driven from that buffer's
# input net, so the SRAM is clocked at the level of its port registers. A
# clock pin of an SRAM loads 25 fF, which on a leaf net of its own registers
# slowed their clock edges past the sign-off limit. Where a clock gate stands
# in front of the SRAM, the gate takes the leaf's input net and drives the
# buffer, which keeps the pin: a 1x gate on the pin alone would give several
# times the sign-off's clock slew.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(SRAM_HALO)]

# Ungated leaves: found from the clock net down through buffers and inverters;
# a clock gate ends the walk, and a leaf clocks rising-edge registers, so that
# it carries the clock's own polarity.
set leaves {}
foreach pin_and_net $::sram_clock_pins {
  lassign $pin_and_net iterm net_name gate
  if {[dict exists $leaves $net_name]} {
    continue
  }
  set found {}
  set queue [list [$block findNet $net_name]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set is_leaf 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} {
        set is_leaf 1
        continue
      }
      set outputs {}
      set inputs 0
      foreach other [$inst getITerms] {
        if {[[$other getMTerm] getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        if {[$other isOutputSignal]} {
          lappend outputs $other
        } elseif {[$other isInputSignal]} {
          incr inputs
        }
      }
      if {$inputs == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
        lappend queue [[lindex $outputs 0] getNet]
      }
    }
    set driver [$net getFirstOutput]
    if {$is_leaf && $driver ne "NULL"} {
      lappend found [$driver getInst]
    }
  }
  dict set leaves $net_name $found
}

foreach pin_and_net $::sram_clock_pins {
  lassign $pin_and_net iterm net_name gate
  set sram [$iterm getInst]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $net_name] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 972 "no ungated leaf of $net_name for [$sram getName]"
  }
  set master [$best getMaster]
  # Behind a gate the nearest leaf can be a small buffer, since gated registers
  # leave the ungated clusters small, so the SRAM gets the strongest clock buffer.
  if {$gate ne ""} {
    set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
  }
  foreach leaf_pin [$best getITerms] {
    if {[$leaf_pin isInputSignal]} {
      set parent [$leaf_pin getNet]
    }
  }

  # The buffer stands in the channel, clear of the SRAM's halo.
  regexp {bank\D{0,3}([0-9]+)} [$sram getName] -> bank
  set buffer [odb::dbInst_create $block $master "clkbuf_sram_$bank"]
  if {[$sram getOrient] eq "MY"} {
    set x [expr {[[$sram getBBox] xMax] + $halo}]
  } else {
    set x [expr {[[$sram getBBox] xMin] - $halo - [$master getWidth]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_sram_$bank"]
  $net setSigType CLOCK
  set buffer_input $parent
  if {$gate ne ""} {
    # The gate stands beside the buffer, on the side away from the SRAM.
    set gate_width [[$gate getMaster] getWidth]
    if {[$sram getOrient] eq "MY"} {
      $gate setLocation [expr {$x + [$master getWidth]}] $pin_y
    } else {
      $gate setLocation [expr {$x - $gate_width}] $pin_y
    }
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $parent
    set buffer_input [[$gate findITerm GCLK] getNet]
    $buffer_input setSigType CLOCK
  }
  foreach buffer_pin [$buffer getITerms] {
    if {[$buffer_pin isInputSignal]} {
      $buffer_pin connect $buffer_input
    } elseif {[$buffer_pin isOutputSignal]} {
      $buffer_pin connect $net
    }
  }
  $iterm connect $net
  if {$gate eq ""} {
    utl::info FLW 973 [format "%s clocked by %s (%s) from %s, beside leaf %s" [$sram getName] \
      [$buffer getName] [$master getName] [$parent getName] [$best getName]]
  } else {
    utl::info FLW 995 [format "%s clocked by %s (%s) behind gate %s from %s, beside leaf %s" \
      [$sram getName] [$buffer getName] [$master getName] [$gate getName] [$parent getName] [$best getName]]
  }
}
global_connect

# CONSTRAINTS WITH THE TREE
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
estimate_parasitics -placement

# PIVOT INPUT STAGE RESERVE
# Where PIVOT_STAGE_RESERVE_PS is set (the 1 GHz grade and the parity derivative), paths into the data pins of the pivot
# input stage are bounded to clk's period less the reserve, clock latencies and uncertainty
# counted as in a setup check, so that every repair from here on holds the stage's setup slack
# at the reserve, with the flow's margin on top. The respin's pivot floor is built from spares
# into this stage. The bound leaves the stage's scan inputs and hold checks as they were. Each
# stage's written constraints carry it to the next stage; the sign-off constraints do not have it.
if {[info exists ::env(PIVOT_STAGE_RESERVE_PS)] && $::env(PIVOT_STAGE_RESERVE_PS) ne ""} {
  set stage_data_pins [get_pins -of_objects [get_cells $::env(PIVOT_STAGE_PATTERN)] -filter "name == D"]
  if {[llength $stage_data_pins] == 0} {
    utl::error FLW 974 "no data pin in the pivot input stage $::env(PIVOT_STAGE_PATTERN)"
  }
  set stage_bound [expr {[get_property [get_clocks clk] period] - $::env(PIVOT_STAGE_RESERVE_PS)}]
  set_max_delay $stage_bound -to $stage_data_pins
  utl::info FLW 975 [format "pivot input stage: %d data pins bounded to %.0f ps, a reserve of %s ps" \
    [llength $stage_data_pins] $stage_bound $::env(PIVOT_STAGE_RESERVE_PS)]
}

# TIMING REPAIR AT SS AND FF
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
source $::env(FLOW_DIR)/stage_report.tcl
report_stage 4_cts
