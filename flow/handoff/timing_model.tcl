source [file join [file dirname [info script]] load.tcl]

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# MODEL
write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_OUTPUT)

# RESET ARCS WITHOUT CLOCK LATENCY
# The reset assertion is bounded with set_max_delay -ignore_clock_latency, but the model writer
# states every check against the clock port with the register's clock latency taken off, so a
# parent applying the same exception would gain that latency (348 ps at SS). The setup arcs of
# the resets are therefore written again with ideal clocks, each clock given the transition that
# the tree gives the worst reset register, and replace those of the first model.
set reset_ports {rst_n reg_rst_n}
set reset_clocks {}

proc group_end {text start} {
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return $index } }
    }
  }
  error "unbalanced group at $start"
}

proc pin_group {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "model has no pin $pin"
  }
  list $start [group_end $text $start]
}

# Timing groups of one pin that hold a setup or recovery check
proc check_groups {text pin} {
  lassign [pin_group $text $pin] first last
  set groups {}
  set at $first
  while {[set start [string first "timing()" $text $at]] >= 0 && $start < $last} {
    set end [group_end $text $start]
    set body [string range $text $start $end]
    if {[regexp {timing_type : (setup|recovery)_(rising|falling);} $body]} {
      lappend groups [list $start $end $body]
    }
    set at [expr {$end + 1}]
  }
  return $groups
}

foreach clock [all_clocks] {
  set worst {}
  foreach port $reset_ports {
    foreach end [find_timing_paths -rise_from [get_ports $port] -to $clock -path_delay max \
                   -group_path_count 8 -endpoint_path_count 1 -sort_by_slack] {
      if {[get_property [get_property $end endpoint] is_port]} continue
      if {$worst eq "" || [$end slack] < [lindex $worst 0]} {
        set worst [list [$end slack] [get_property [get_property $end endpoint_clock_pin] slew_min_rise] \
                     [get_full_name [get_property $end endpoint]]]
      }
      break
    }
  }
  if {$worst ne ""} {
    lassign $worst slack slew register
    puts "reset check of [get_name $clock]: worst register $register, clock transition $slew"
    lappend reset_clocks $clock $slew
  }
}

unset_propagated_clock [all_clocks]
foreach {clock slew} $reset_clocks {
  set_clock_transition $slew $clock
}
set ideal_model $::env(HANDOFF_OUTPUT).ideal
write_timing_model -library_name $::env(HANDOFF_LIBRARY) $ideal_model

# Splice the reset checks of the ideal model into the first one
set channel [open $ideal_model]
set ideal [read $channel]
close $channel
set channel [open $::env(HANDOFF_OUTPUT)]
set model [read $channel]
close $channel

# The tables of the ideal model name templates of that model, which the first one numbers
# differently: each template that they use is copied under the name ideal_<name>.
proc template_group {text name} {
  set start [string first "lu_table_template($name)" $text]
  if {$start < 0} {
    error "model has no template $name"
  }
  string range $text $start [group_end $text $start]
}

set templates {}
foreach port $reset_ports {
  set new {}
  foreach group [check_groups $ideal $port] {
    set body [lindex $group 2]
    foreach {match name} [regexp -all -inline {_constraint\((\w+)\)} $body] {
      dict set templates $name 1
    }
    lappend new [regsub -all {_constraint\((\w+)\)} $body {_constraint(ideal_\1)}]
  }
  set old [check_groups $model $port]
  if {[llength $new] == 0 || [llength $new] != [llength $old]} {
    error "reset $port: [llength $old] checks in the model, [llength $new] with ideal clocks"
  }
  foreach group [lreverse $old] body [lreverse $new] {
    lassign $group start end
    set model [string replace $model $start $end $body]
  }
}

set copies {}
foreach name [dict keys $templates] {
  if {[string first "lu_table_template(ideal_$name)" $model] >= 0} {
    error "model already has a template ideal_$name"
  }
  append copies "  [regsub {^lu_table_template\(} [template_group $ideal $name] {lu_table_template(ideal_}]\n"
}
set last [string last "lu_table_template(" $model]
if {$last < 0} {
  error "model has no table template"
}
set after [expr {[group_end $model $last] + 1}]
set model [string replace $model $after $after "[string index $model $after]$copies"]
puts "reset checks spliced with templates: [dict keys $templates]"

set channel [open $::env(HANDOFF_OUTPUT).tmp w]
puts -nonewline $channel $model
close $channel
file rename -force $::env(HANDOFF_OUTPUT).tmp $::env(HANDOFF_OUTPUT)
file delete $ideal_model
