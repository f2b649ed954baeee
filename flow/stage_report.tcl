# STAGE REPORT
# Setup is judged at the first corner (SS) and hold at the last (FF).

# Worst path over all path groups; returns slack, startpoint and endpoint.
proc worst_path {args} {
  set worst [list "" "" ""]
  foreach path [find_timing_paths -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {[lindex $worst 0] eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# Rising-edge arrival at a clock pin, midway between early and late, or "".
proc clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival {*}[expr {$scene eq "" ? {} : [list -scene $scene]}] -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] \
      %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc report_stage {stage} {
  set scenes [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
  set setup_scene [lindex $scenes 0]
  set hold_scene [lindex $scenes end]
  set scene_args [expr {$setup_scene eq "" ? {} : [list -scenes $setup_scene]}]
  set hold_args [expr {$hold_scene eq "" ? {} : [list -scenes $hold_scene]}]
  set out [open $::env(REPORTS_DIR)/${stage}_summary.txt w]

  # Slack
  lassign [worst_path -path_delay max {*}$scene_args] setup from to
  puts $out [format "setup wns %.1f ps at %s  %s -> %s" $setup $setup_scene $from $to]
  puts $out [format "setup tns %.1f ps (all corners)" [sta::total_negative_slack -max]]
  lassign [worst_path -path_delay min {*}$hold_args] hold from to
  puts $out [format "hold worst %.1f ps at %s  %s -> %s" $hold $hold_scene $from $to]
  if {$hold_scene ne $setup_scene} {
    lassign [worst_path -path_delay min {*}$scene_args] hold from to
    puts $out [format "hold worst %.1f ps at %s  %s -> %s" $hold $setup_scene $from $to]
  }

  # Pivot input stage
  set stage_cells [get_cells -quiet $::env(PIVOT_STAGE_PATTERN)]
  lassign [worst_path -path_delay max {*}$scene_args \
    -to [get_pins -quiet -of_objects $stage_cells -filter "name == D"]] slack from to
  # From the tree on, a set_max_delay of clk's period less the reserve on the stage's data pins
  # holds the reserve (flow/cts_post.tcl), so the slack found here is against that bound. The
  # routed timing of each mode reads the sign-off constraints alone.
  if {[info exists ::env(PIVOT_STAGE_RESERVE_PS)] && $::env(PIVOT_STAGE_RESERVE_PS) ne "" \
      && $stage ni {6_func 6_shift}} {
    puts $out [format "pivot input stage setup %.1f ps  %s -> %s (%.1f ps less the reserve of %s ps)" \
      [expr {$slack + $::env(PIVOT_STAGE_RESERVE_PS)}] $from $to $slack $::env(PIVOT_STAGE_RESERVE_PS)]
  } else {
    puts $out [format "pivot input stage setup %.1f ps  %s -> %s" $slack $from $to]
  }

  # Area
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy])}]
  set cell_area 0.0
  set cells 0
  set spares 0
  set fills 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
      incr fills
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    if {[string match spare_* [$inst getName]]} {
      incr spares
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  puts $out [format "cells %d (spares %d, fill %d apart), area %.1f um2 with taps and SRAMs, utilization %.2f %%" \
    $cells $spares $fills \
    [expr {$cell_area / $dbu / $dbu}] [expr {100.0 * $cell_area / $core_area}]]

  # Clock trees
  # Latency is the rising-edge arrival at the registers' clock pins, midway
  # between early and late; the port registers are those that an input with a
  # delay reaches, or that reach an output.
  set ports(clk) [get_ports -quiet {csi_valid csi_last csi_data* wgt_ready csi_ready wgt_valid wgt_last
    wgt_data* wgt_tag* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
  set ports(reg_clk) [get_ports -quiet {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*
    scan_in[15] scan_out[15]}]
  foreach clock {clk reg_clk} {
    set period [get_property [get_clocks $clock] period]
    set window [expr {max(0.05 * $period, 30.0)}]
    set port_registers {}
    set inputs [lsearch -all -inline -not [lmap port $ports($clock) {
      expr {[get_property $port direction] eq "input" ? $port : ""}}] ""]
    set outputs [lsearch -all -inline -not [lmap port $ports($clock) {
      expr {[get_property $port direction] eq "output" ? $port : ""}}] ""]
    foreach pin [get_fanout -from $inputs -endpoints_only] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
        lappend port_registers [get_full_name [get_property $pin instance]]
      }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only] {
      if {![get_property $pin is_port]} {
        lappend port_registers [get_full_name [get_property $pin instance]]
      }
    }
    set port_registers [lsort -unique $port_registers]
    foreach scene [expr {$scenes eq "" ? {{}} : $scenes}] {
      set scene_name [expr {$scene eq "" ? "default" : $scene}]
      set times {}
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set time [clock_arrival $pin $clock $scene]
        if {$time ne ""} {
          dict set times [get_full_name [get_property $pin instance]] $time
        }
      }
      set srams {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
          set time [clock_arrival [get_pins "[$inst getName]/$::env(SRAM_CLOCK_PIN)"] $clock $scene]
          if {$time ne ""} {
            lappend srams $time
          }
        }
      }
      if {[dict size $times] == 0} {
        puts $out "$clock $scene_name: no register with a propagated arrival"
        continue
      }
      set slew 0.0
      set slew_pin ""
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set value [get_property $pin slew_max]
        if {$value > $slew} {
          set slew $value
          set slew_pin [get_full_name $pin]
        }
      }
      set values [dict values $times]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $out [format "%s %s: %d registers, latency min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
        $clock $scene_name [llength $values] $low $mean $high [expr {$high - $low}]]
      puts $out [format "  clock pin slew at most %.1f ps (%s, all corners)" $slew $slew_pin]
      if {[llength $srams] > 0} {
        puts $out [format "  SRAM clock pins: %d, latency %.1f to %.1f ps" [llength $srams] \
          [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
      }
      set worst_offset 0.0
      set worst_register ""
      foreach register $port_registers {
        if {[dict exists $times $register]} {
          set offset [expr {[dict get $times $register] - $mean}]
          if {abs($offset) > abs($worst_offset)} {
            set worst_offset $offset
            set worst_register $register
          }
        }
      }
      puts $out [format "  port registers: %d, worst offset from the mean %+.1f ps (%s), window %.1f ps: %s" \
        [llength $port_registers] $worst_offset $worst_register $window \
        [expr {abs($worst_offset) <= $window ? "within" : "OUTSIDE"}]]
    }
    with_output_to_variable skew [list report_clock_skew -clock $clock]
    puts $out $skew
  }

  close $out
  report_checks -path_delay max {*}$scene_args -group_path_count 5 -format end \
    > $::env(REPORTS_DIR)/${stage}_setup_ends.txt
  report_checks -path_delay max {*}$scene_args -group_path_count 1 -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/${stage}_setup_paths.txt
  report_checks -path_delay min {*}$hold_args -group_path_count 5 -format end \
    > $::env(REPORTS_DIR)/${stage}_hold_ends.txt
  report_checks -path_delay min {*}$hold_args -group_path_count 1 \
    > $::env(REPORTS_DIR)/${stage}_hold_paths.txt
  utl::info FLW 980 "$stage summary:\n[exec cat $::env(REPORTS_DIR)/${stage}_summary.txt]"
}
