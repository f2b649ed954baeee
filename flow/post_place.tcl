# SETUP REPAIR
# Setup is repaired once more on the legal placement, with the flow's
# constraints, so that the placed design meets timing before the clock tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
# Where KEEP_PORT_BUFFERS is 1, each input port's net and the buffer that it drives are held, so
# that the repair cannot take the port buffer out and leave the port on logic.
if {[info exists ::env(KEEP_PORT_BUFFERS)] && $::env(KEEP_PORT_BUFFERS) == 1} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set held 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} { continue }
    set net [$bterm getNet]
    if {$net eq "NULL"} { continue }
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
    incr held
  }
  utl::info FLW 963 "port buffers held on $held input nets"
}
repair_timing -setup -skip_last_gasp
if {[info exists ::env(KEEP_PORT_BUFFERS)] && $::env(KEEP_PORT_BUFFERS) == 1} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} { continue }
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 0
    }
  }
}
detailed_placement
estimate_parasitics -placement

# LEGALITY
set placement_report $::env(REPORTS_DIR)/3_5_check_placement.txt
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
  utl::error FLW 960 "placement is not legal: $message"
}

# SUPPLIES
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_5_grid_$net.txt} message]} {
    utl::error FLW 962 "supply net $net is not connected: $message"
  }
}

# DEF FOR SIGN-OFF AND PICTURES, NETLIST FOR EQUIVALENCE
write_def $::env(RESULTS_DIR)/3_5_place_dp.def
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_R] $::env(RESULTS_DIR)/3_place.v

# TIMING AT SS, FUNCTIONAL MODE
# The functional constraints hold scan_en and test_mode low; scan flops, clock
# gates, derates and uncertainty are all in.
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
set summary [open $::env(REPORTS_DIR)/3_5_timing.txt w]

# The worst path over every path group (clocks, max delays) to or from pins.
proc worst_path {args} {
  set worst [list "" "" ""]
  foreach path [find_timing_paths -path_delay max -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {[lindex $worst 0] eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

puts $summary [format "wns %.1f ps" [sta::worst_slack -max]]
puts $summary [format "tns %.1f ps" [sta::total_negative_slack -max]]
puts $summary [format "worst hold slack %.1f ps (ideal clocks, before hold repair)" [sta::worst_slack -min]]
puts $summary "worst path by unit (endpoint in the unit)"
set units {u_reg_cdc u_regs u_csi u_xbar u_seq u_pivot u_out}
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(u_lane\[[0-9]+\]|u_lane_[0-9]+)\.} $name -> lane] && $lane ni $units} {
    lappend units $lane
  }
}
foreach unit $units {
  set prefix [string map {[ \\[ ] \\]} $unit]
  set pins [get_pins -quiet [list "$prefix.*/D" "$prefix.*/ENA"]]
  if {[llength $pins] == 0} {
    continue
  }
  lassign [worst_path -to $pins] slack from to
  puts $summary [format "  %-10s %8.1f ps  %s -> %s" $unit $slack $from $to]
}

set stage [get_cells -quiet $::env(PIVOT_STAGE_PATTERN)]
lassign [worst_path -to [get_pins -quiet -of_objects $stage -filter "name == D"]] slack_in from_in to_in
lassign [worst_path -from $stage] slack_out from_out to_out
puts $summary "pivot input stage ($::env(PIVOT_STAGE_PATTERN), [llength $stage] cells)"
puts $summary [format "  into the stage   %8.1f ps  %s -> %s" $slack_in $from_in $to_in]
puts $summary [format "  out of the stage %8.1f ps  %s -> %s" $slack_out $from_out $to_out]
close $summary

report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS_DIR)/3_5_timing_ends.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $::env(REPORTS_DIR)/3_5_timing_paths.txt
utl::info FLW 961 "placed timing at SS: [exec cat $::env(REPORTS_DIR)/3_5_timing.txt]"
