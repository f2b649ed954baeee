set check_name "HOLD BUFFER CLASSES"
source [file join [file dirname [info script]] load_design.tcl]

set block [ord::get_db_block]

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB[0-9])} [[$inst getMaster] getName]]
}

set clocked_masters [dict create]

proc is_clocked {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::clocked_masters $master]} {
    dict set ::clocked_masters $master \
      [llength [get_pins -quiet -of_objects [get_cells [name_of $inst]] -filter "is_clock == 1"]]
  }
  return [dict get $::clocked_masters $master]
}

proc signal_pin {inst direction} {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {($direction eq "input" && [$pin isInputSignal]) || ($direction eq "output" && [$pin isOutputSignal])} {
      return $pin
    }
  }
  return ""
}

# The database escapes the brackets of hierarchical names, and the timer does not.
proc name_of {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc sta_name {pin} {
  return "[name_of [$pin getInst]]/[[$pin getMTerm] getName]"
}

proc clock_pin_of {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [get_property [get_pins [sta_name $pin]] is_clock]} {
      return $pin
    }
  }
  return ""
}

proc statistics {values} {
  set count [llength $values]
  if {$count == 0} {
    return [list 0 "" "" "" ""]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  set squares 0.0
  foreach value $values {
    set squares [expr {$squares + ($value - $mean) ** 2}]
  }
  return [list $count $mean [expr {sqrt($squares / $count)}] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values]]
}

proc mean_text {values} {
  lassign [statistics $values] count mean
  return [expr {$count ? [format %+.1f $mean] : "-"}]
}

# CLOCK GATES
# The gate nearest to a clock pin, found back through clock buffers and inverters, or none where
# the walk ends at the clock port.
set gate_of_net [dict create]

proc gate_of_pin {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    return none
  }
  set name [$net getName]
  if {[dict exists $::gate_of_net $name]} {
    return [dict get $::gate_of_net $name]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set gate none
  } elseif {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate [name_of [$driver getInst]]
  } elseif {[is_repeater [$driver getInst]]} {
    set gate [gate_of_pin [signal_pin [$driver getInst] input]]
  } else {
    set gate none
  }
  dict set ::gate_of_net $name $gate
  return $gate
}

# Bank gates stand in front of the SRAMs, RTL gates are instantiated in the RTL, and synthesis
# infers the rest from register enables.
proc gate_kind {gate} {
  if {$gate eq "none"} {
    return ungated
  } elseif {[string match *u_bank*u_gate* $gate]} {
    return bank
  } elseif {[string match *clockgate* $gate]} {
    return synthesis
  }
  return rtl
}

proc gate_of_inst {name} {
  return [gate_of_pin [clock_pin_of [$::block findInst $name]]]
}

# CLOCK ARRIVAL AT EVERY SINK
# Early and late arrival at each register and SRAM clock pin. Clock gates are no sinks.
set early [dict create]
set late [dict create]
set sink_groups [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      continue
    }
    set first [get_property $pin arrival_min_rise]
    set last [get_property $pin arrival_max_rise]
    if {$first eq "" || $last eq ""} {
      continue
    }
    dict set early [name_of $inst] $first
    dict set late [name_of $inst] $last
    set group "[get_name $clock] [gate_kind [gate_of_inst [name_of $inst]]]"
    if {[string match fakeram* $master]} {
      set group "$group SRAM"
    }
    dict lappend sink_groups $group [expr {($first + $last) / 2.0}]
  }
}

# Clock skew of a register pair midway between early and late arrival, and the clock's part of
# the hold requirement: the capture's late arrival less the launch's early one, less the
# reconvergence credit of their common path.
proc skew_of {launcher capturer} {
  if {![dict exists $::early $launcher] || ![dict exists $::early $capturer]} {
    return ""
  }
  return [expr {([dict get $::early $capturer] + [dict get $::late $capturer] \
    - [dict get $::early $launcher] - [dict get $::late $launcher]) / 2.0}]
}

proc clock_term_of {launcher capturer endpoint} {
  if {![dict exists $::early $launcher] || ![dict exists $::late $capturer] || \
      ![dict exists $::worst $endpoint]} {
    return ""
  }
  lassign [dict get $::worst $endpoint] slack credit start
  if {$start ne $launcher} {
    return ""
  }
  return [expr {[dict get $::late $capturer] - [dict get $::early $launcher] + $credit}]
}

# HOLD BUFFERS
set buffer_pattern $::env(HOLD_BUFFER_PATTERN)
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp $buffer_pattern [name_of $inst]]} {
    lappend buffers $inst
  }
}
if {[llength $buffers] == 0} {
  puts "$check_name FAIL: no instance matches $buffer_pattern"
  exit 1
}

# WORST HOLD PATH OF EVERY ENDPOINT
# Its slack, reconvergence credit and launching register, and the hold buffers that it passes.
set worst [dict create]
set on_worst_path [dict create]
foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint] {
  set endpoint [get_full_name [get_property $end endpoint]]
  set start [get_property $end startpoint]
  if {[llength [get_ports -quiet [get_full_name $start]]]} {
    set start [get_full_name $start]
  } else {
    set start [get_full_name [$start instance]]
  }
  dict set worst $endpoint [list [expr {[$end slack] * 1e12}] [expr {[$end check_crpr] * 1e12}] $start]
  foreach pin [[$end path] pins] {
    set name [get_full_name $pin]
    if {[regexp $buffer_pattern [file dirname $name]]} {
      dict lappend on_worst_path [file dirname $name] $endpoint
    }
  }
}

if {[dict size $worst] == 0} {
  puts "$check_name FAIL: no hold path is timed"
  exit 1
}

# ENDPOINTS SERVED
# Forward through buffers and inverters to the pins of registers, SRAMs, clock gates and output
# ports. Where the chain ends in logic, the buffer serves those endpoints of the logic's fanout
# whose worst hold path passes it, or all of them where there is none.
set reach_of_net [dict create]

proc reach_of {net} {
  set name [$net getName]
  if {[dict exists $::reach_of_net $name]} {
    return [dict get $::reach_of_net $name]
  }
  set direct {}
  set behind_logic {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[is_repeater $inst]} {
      set output [[signal_pin $inst output] getNet]
      if {$output ne "NULL"} {
        lassign [reach_of $output] more_direct more_behind
        lappend direct {*}$more_direct
        lappend behind_logic {*}$more_behind
      }
    } elseif {[is_clocked $inst]} {
      lappend direct [sta_name $load]
    } else {
      foreach end [get_fanout -from [get_pins [sta_name $load]] -endpoints_only -flat] {
        lappend behind_logic [get_full_name $end]
      }
    }
  }
  foreach port [$net getBTerms] {
    lappend direct [$port getName]
  }
  set reach [list [lsort -unique $direct] [lsort -unique $behind_logic]]
  dict set ::reach_of_net $name $reach
  return $reach
}

proc served_by {inst} {
  lassign [reach_of [[signal_pin $inst output] getNet]] direct behind_logic
  if {[llength $behind_logic] == 0} {
    return $direct
  }
  set passing {}
  if {[dict exists $::on_worst_path [name_of $inst]]} {
    set passing [dict get $::on_worst_path [name_of $inst]]
  }
  set chosen [lmap end $behind_logic {expr {$end in $passing ? $end : [continue]}}]
  if {[llength $chosen] == 0} {
    set chosen $behind_logic
  }
  return [lsort -unique [concat $direct $chosen]]
}

# LAUNCHERS
# Back through buffers and inverters to the chain's driver: a register, an input port or logic.
# Behind logic the launcher is the start of the worst hold path through the chain. The count is
# of the hold buffers passed on the way.
proc launcher_of {pin} {
  set passed 0
  set driver [[$pin getNet] getFirstOutput]
  while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
    if {[regexp $::buffer_pattern [name_of [$driver getInst]]]} {
      incr passed
    }
    set pin [signal_pin [$driver getInst] input]
    set driver [[$pin getNet] getFirstOutput]
  }
  if {$driver eq "NULL"} {
    return [list port [[lindex [[$pin getNet] getBTerms] 0] getName] $passed]
  }
  set source [$driver getInst]
  if {[is_clocked $source]} {
    return [list register [name_of $source] $passed]
  }
  set path [lindex [find_timing_paths -through [get_pins [sta_name $pin]] -path_delay min -group_path_count 1] 0]
  if {$path eq ""} {
    return [list logic [name_of $source] $passed]
  }
  set start [get_full_name [get_property $path startpoint]]
  if {[llength [get_ports -quiet $start]]} {
    return [list port $start $passed]
  }
  return [list register [get_full_name [[get_property $path startpoint] instance]] $passed]
}

proc endpoint_kind {endpoint} {
  if {[llength [get_ports -quiet $endpoint]]} {
    return port
  }
  set master [[[$::block findInst [file dirname $endpoint]] getMaster] getName]
  set pin [file tail $endpoint]
  if {[string match fakeram* $master]} {
    return SRAM
  } elseif {[string match ICG* $master]} {
    return enable
  } elseif {$pin in {SI D}} {
    return $pin
  }
  return other
}

# A launcher behind the capturer's own gate counts as "same gate".
proc launch_kind {launch_type launch_gate capture_gate} {
  if {$launch_type ne "register"} {
    return $launch_type
  }
  if {$launch_gate eq $capture_gate && $launch_gate ne "none"} {
    return "same gate"
  }
  return [gate_kind $launch_gate]
}

# ENDPOINT CLASSES
# Mode (scan shift for SI, functional else), endpoint, and the launching and capturing registers'
# clock gates. A buffer that serves several endpoints is counted once, in the class of its
# endpoint with the least hold slack, and that endpoint is the one counted with its launcher.
set buffer_rows {}
set reached [dict create]
foreach inst $buffers {
  lassign [launcher_of [signal_pin $inst input]] launch_type launcher
  set launch_gate [expr {$launch_type eq "register" ? [gate_of_inst $launcher] : $launch_type}]
  set least ""
  foreach end [served_by $inst] {
    dict set reached $end 1
    set slack [expr {[dict exists $worst $end] ? [lindex [dict get $worst $end] 0] : ""}]
    if {$least eq "" || ($slack ne "" && ([lindex $least 0] eq "" || $slack < [lindex $least 0]))} {
      set least [list $slack $end]
    }
  }
  lassign $least slack end
  set skew ""
  set term ""
  if {$end eq ""} {
    set class [list none none $launch_type none]
  } else {
    set kind [endpoint_kind $end]
    set mode [expr {$kind eq "SI" ? "shift" : "func"}]
    set capturer [file dirname $end]
    set capture_gate [expr {$kind eq "port" ? "port" : [gate_of_inst $capturer]}]
    set capture_kind [expr {$kind eq "port" ? "port" : [gate_kind $capture_gate]}]
    set class [list $mode $kind [launch_kind $launch_type $launch_gate $capture_gate] $capture_kind]
    if {$launch_type eq "register" && $kind ne "port"} {
      set skew [skew_of $launcher $capturer]
      set term [clock_term_of $launcher $capturer $end]
    }
  }
  lappend buffer_rows [list [name_of $inst] $slack $class $end $launcher $launch_gate $skew $term]
}

# TABLE BY CLASS
set class_buffers [dict create]
set class_endpoints [dict create]
set class_skews [dict create]
set class_terms [dict create]
foreach row $buffer_rows {
  lassign $row name slack class end launcher launch_gate skew term
  dict incr class_buffers $class
  if {[dict exists $class_endpoints $class [list $end $launcher]]} {
    continue
  }
  dict set class_endpoints $class [list $end $launcher] 1
  if {$skew ne ""} {
    dict lappend class_skews $class $skew
  }
  if {$term ne ""} {
    dict lappend class_terms $class $term
  }
}

set lines {}
lappend lines "hold buffers: [llength $buffers] instances matching $buffer_pattern, serving [dict size $reached] endpoints; parasitics $parasitics"
lappend lines [format "%-6s %-8s %-10s %-10s %8s %10s %9s %11s" mode endpoint launch capture buffers endpoints \
  "skew ps" "clock ps"]
set total 0
foreach class [lsort [dict keys $class_buffers]] {
  lassign $class mode kind launch capture
  set count [dict get $class_buffers $class]
  set skews [expr {[dict exists $class_skews $class] ? [dict get $class_skews $class] : {}}]
  set terms [expr {[dict exists $class_terms $class] ? [dict get $class_terms $class] : {}}]
  lappend lines [format "%-6s %-8s %-10s %-10s %8d %10d %9s %11s" $mode $kind $launch $capture $count \
    [dict size [dict get $class_endpoints $class]] [mean_text $skews] [mean_text $terms]]
  incr total $count
}
lappend lines [format "%-37s %8d" total $total]

# SCAN HOPS
# Every scan input with its chain predecessor, hold buffers or not, so that the share of hops that
# needed buffers can be set against the clock figures of the hop.
set hop_count [dict create]
set hop_buffered [dict create]
set hop_buffers [dict create]
set hop_shared [dict create]
set hop_shared_buffered [dict create]
set hop_terms [dict create]
set hop_terms_buffered [dict create]
foreach pin [get_pins -quiet -hierarchical */SI] {
  set capturer [get_full_name [$pin instance]]
  set inst [$block findInst $capturer]
  set capture_gate [gate_of_inst $capturer]
  lassign [launcher_of [$inst findITerm SI]] launch_type launcher passed
  set launch_gate [expr {$launch_type eq "register" ? [gate_of_inst $launcher] : $launch_type}]
  set class [list [launch_kind $launch_type $launch_gate $capture_gate] [gate_kind $capture_gate]]
  dict incr hop_count $class
  dict incr hop_buffers $class $passed
  if {$passed > 0} {
    dict incr hop_buffered $class
  }
  if {$launch_type ne "register"} {
    continue
  }
  set launch_net [[clock_pin_of [$block findInst $launcher]] getNet]
  set capture_net [[clock_pin_of $inst] getNet]
  if {$launch_net eq $capture_net} {
    dict incr hop_shared $class
    if {$passed > 0} {
      dict incr hop_shared_buffered $class
    }
  }
  set term [clock_term_of $launcher $capturer [get_full_name $pin]]
  if {$term ne ""} {
    dict lappend hop_terms $class $term
    if {$passed > 0} {
      dict lappend hop_terms_buffered $class $term
    }
  }
}
lappend lines ""
lappend lines [format "%-10s %-10s %7s %9s %8s %7s %16s %9s %12s" launch capture hops buffered buffers \
  shared "shared buffered" "clock ps" "buffered ps"]
foreach class [lsort [dict keys $hop_count]] {
  lassign $class launch capture
  set values [list]
  foreach figures {hop_buffered hop_buffers hop_shared hop_shared_buffered} {
    lappend values [expr {[dict exists [set $figures] $class] ? [dict get [set $figures] $class] : 0}]
  }
  lassign $values buffered count shared shared_buffered
  set terms [expr {[dict exists $hop_terms $class] ? [dict get $hop_terms $class] : {}}]
  set terms_buffered [expr {[dict exists $hop_terms_buffered $class] ? [dict get $hop_terms_buffered $class] : {}}]
  lappend lines [format "%-10s %-10s %7d %9d %8d %7d %16d %9s %12s" $launch $capture [dict get $hop_count $class] \
    $buffered $count $shared $shared_buffered [mean_text $terms] [mean_text $terms_buffered]]
}

# CLOCK ARRIVAL BY GROUP
lappend lines ""
lappend lines [format "%-24s %7s %9s %9s %9s %9s" "sinks" count "mean ps" "sd ps" "min ps" "max ps"]
foreach group [lsort [dict keys $sink_groups]] {
  lassign [statistics [dict get $sink_groups $group]] count mean deviation low high
  lappend lines [format "%-24s %7d %9.1f %9.1f %9.1f %9.1f" $group $count $mean $deviation $low $high]
}

set report [open $::env(CHECK_REPORT) w]
foreach line $lines {
  puts $line
  puts $report $line
}

# BUFFERS
puts $report ""
puts $report "buffer slack_ps class endpoint launcher launcher_gate skew_ps clock_ps"
foreach row $buffer_rows {
  lassign $row name slack class end launcher launch_gate skew term
  set figures {}
  foreach value [list $slack $skew $term] {
    lappend figures [expr {$value eq "" ? "-" : [format %.1f $value]}]
  }
  lassign $figures slack skew term
  puts $report "$name $slack {$class} $end $launcher $launch_gate $skew $term"
}
close $report
puts "$check_name PASS: [llength $buffers] buffers, [dict size $reached] endpoints in $::env(CHECK_REPORT)"
