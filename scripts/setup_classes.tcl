set check_name "SETUP CLASSES"
source [file join [file dirname [info script]] load_design.tcl]

# FAILING AND NEAR ENDPOINTS BY CLASS
# Every setup endpoint with less than SETUP_CLASS_MARGIN_PS of slack, one path each, grouped by
# unit (the endpoint's top-level instance, lanes together) and path kind (register to register,
# SRAM read, SRAM input, input port, output port), with the start and end registers' names
# without bit indices. Each class gets its count, worst slack and total negative slack against
# 0 ps (sign-off's terms) and against the margin (the flow's repair target).
set margin $::env(SETUP_CLASS_MARGIN_PS)
set period [get_property [get_clocks clk] period]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max $margin -sort_by_slack]

proc unit_of {name} {
  set first [lindex [split $name .] 0]
  regsub {\[[0-9]+\]$} $first {[*]} first
  if {[string first / $first] >= 0 || [string first . $name] < 0} {
    return top
  }
  return $first
}

# A register's or pin's name with bit and lane indices as [*], the cell suffix and pin dropped.
proc stem_of {name} {
  regsub {/[A-Za-z0-9_]+$} $name {} name
  regsub -all {\$_[A-Za-z0-9_]+_} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

set rows {}
set classes [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set startpoint [get_full_name [get_property $path startpoint]]
  set start_port [llength [get_ports -quiet $startpoint]]
  set end_port [llength [get_ports -quiet $endpoint]]
  if {$start_port && $end_port} {
    set kind feedthrough
  } elseif {$start_port} {
    set kind input
  } elseif {$end_port} {
    set kind output
  } elseif {[string match *u_mem/* $startpoint]} {
    set kind sram_read
  } elseif {[string match *u_mem/* $endpoint]} {
    set kind sram_input
  } else {
    set kind register
  }
  set unit [expr {$end_port ? [unit_of $startpoint] : [unit_of $endpoint]}]
  set pair "[stem_of $startpoint] -> [stem_of $endpoint]"
  lappend rows [list $slack $unit $kind $pair $startpoint $endpoint]
  foreach key [list [list $unit $kind] [list $unit $kind $pair]] {
    if {![dict exists $classes $key]} {
      dict set classes $key [list 0 0 $slack 0.0 0.0]
    }
    lassign [dict get $classes $key] near failing worst tns tns_margin
    incr near
    if {$slack < 0} {
      incr failing
      set tns [expr {$tns + $slack}]
    }
    set tns_margin [expr {$tns_margin + $slack - $margin}]
    dict set classes $key [list $near $failing [expr {min($worst, $slack)}] $tns $tns_margin]
  }
}

set report [open $::env(CHECK_REPORT) w]
puts $report [format "clk period %.0f ps; setup endpoints with less than %s ps of slack: %d" $period $margin [llength $rows]]
puts $report [format "clocks: %s; parasitics %s" [expr {$::clock_tree_built ? {propagated} : {ideal}}] $parasitics]
puts $report ""
puts $report "BY UNIT AND KIND"
puts $report [format "%-14s %-12s %7s %7s %9s %11s %14s" unit kind "< margin" "< 0" "worst ps" "TNS ps" "TNS to margin"]
set unit_rows {}
set pair_rows {}
dict for {key value} $classes {
  if {[llength $key] == 2} {
    lappend unit_rows [concat $key $value]
  } else {
    lappend pair_rows [concat $key $value]
  }
}
foreach row [lsort -real -index 4 $unit_rows] {
  lassign $row unit kind near failing worst tns tns_margin
  puts $report [format "%-14s %-12s %7d %7d %9.1f %11.1f %14.1f" $unit $kind $near $failing $worst $tns $tns_margin]
}
puts $report ""
puts $report "BY REGISTER PAIR (worst first)"
foreach row [lsort -real -index 5 $pair_rows] {
  lassign $row unit kind pair near failing worst tns tns_margin
  puts $report [format "%7d %7d %9.1f %11.1f %14.1f  %-12s %s" $near $failing $worst $tns $tns_margin $kind $pair]
}
puts $report ""
puts $report "ENDPOINTS (worst first)"
foreach row $rows {
  lassign $row slack unit kind pair startpoint endpoint
  puts $report [format "%8.1f %-14s %-12s %s <- %s" $slack $unit $kind $endpoint $startpoint]
}
close $report

set count_failing 0
set tns 0.0
foreach row $rows {
  if {[lindex $row 0] < 0} {
    incr count_failing
    set tns [expr {$tns + [lindex $row 0]}]
  }
}
set worst [expr {[llength $rows] ? [lindex $rows 0 0] : "none"}]
puts [format "clk period %.0f ps: %d endpoints under %s ps, %d under 0 ps, worst %s ps, TNS %.1f ps" \
  $period [llength $rows] $margin $count_failing $worst $tns]
puts "$check_name PASS: classes in $::env(CHECK_REPORT)"
