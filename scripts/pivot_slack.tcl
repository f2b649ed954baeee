set check_name "PIVOT SLACK"
source [file join [file dirname [info script]] load_design.tcl]

set stage $::env(PIVOT_STAGE)
set limit $::env(PIVOT_SLACK_PS)
set report [open $::env(CHECK_REPORT) w]

# STAGE REGISTERS
set registers [get_cells $stage]
if {[llength $registers] == 0} {
  puts "$check_name FAIL: no register matches $stage"
  exit 1
}
set data_pins [get_pins -of_objects $registers -filter "direction == input && name == D"]

# PATHS INTO THE STAGE
set ends [find_timing_paths -to $data_pins -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $ends] != [llength $data_pins]} {
  puts "$check_name FAIL: [llength $ends] timed paths for [llength $data_pins] data pins of $stage"
  exit 1
}
set worst ""
foreach end $ends {
  set slack [get_property $end slack]
  set endpoint [get_full_name [get_property $end endpoint]]
  puts $report [format "%8.1f %s <- %s" $slack $endpoint [get_full_name [get_property $end startpoint]]]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_end $end
  }
}
with_output_to_variable path [list report_checks -to [get_property $worst_end endpoint] \
  -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1]
puts $report "\n$path"

# PATHS OUT OF THE STAGE
# Shown for reference: the respin adds no logic behind the stage.
set out_ends [find_timing_paths -from $registers -path_delay max -group_path_count 1 -endpoint_path_count 1]
set out_slack [expr {[llength $out_ends] ? [format "%.1f ps" [get_property [lindex $out_ends 0] slack]] : "none"}]

puts [format "%s: %d registers, %d data pins; worst setup slack into the stage %.1f ps (%s <- %s); worst out of it %s" \
  $stage [llength $registers] [llength $data_pins] $worst \
  [get_full_name [get_property $worst_end endpoint]] [get_full_name [get_property $worst_end startpoint]] $out_slack]
puts "clocks: [expr {$::clock_tree_built ? {propagated} : {ideal}}]; parasitics $parasitics"
close $report

if {$worst < $limit} {
  puts [format "%s FAIL: %.1f ps into %s, below %s ps in %s" $check_name $worst $stage $limit $database]
  exit 1
}
puts [format "%s PASS: %.1f ps into %s, at least %s ps in %s" $check_name $worst $stage $limit $database]
exit 0
