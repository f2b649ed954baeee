set check_name "HOLD ENDPOINTS"
source [file join [file dirname [info script]] load_design.tcl]

# WORST ENDPOINTS
# One path for each endpoint, the worst first, with the endpoint's class: a scan input (SI), an
# SRAM input, a register fed from an input port or feeding an output port, a synchronizer's
# first stage, or a register-to-register path.
set count $::env(HOLD_COUNT)
set paths [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack]
if {[llength $paths] == 0} {
  puts "$check_name FAIL: no hold path is timed"
  exit 1
}
set report [open $::env(CHECK_REPORT) w]
set rows {}
foreach path $paths {
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set startpoint [get_full_name [get_property $path startpoint]]
  if {[string match */SI $endpoint]} {
    set kind scan
  } elseif {[string match *u_mem* $endpoint]} {
    set kind sram
  } elseif {[llength [get_ports -quiet $startpoint]] || [llength [get_ports -quiet $endpoint]]} {
    set kind port
  } elseif {[string match *sync* $endpoint] || [string match *stage1* $endpoint]} {
    set kind synchronizer
  } else {
    set kind register
  }
  lappend rows [list $slack $kind $endpoint $startpoint]
}
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack kind endpoint startpoint
  puts $report [format "%8.1f  %-12s %s <- %s" $slack $kind $endpoint $startpoint]
}
close $report
puts "clocks: propagated; parasitics $parasitics"
puts "$check_name PASS: [llength $rows] endpoints in $::env(CHECK_REPORT)"
