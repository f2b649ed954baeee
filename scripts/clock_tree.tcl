set check_name "CLOCK TREE"
source [file join [file dirname [info script]] load_design.tcl]

set window_percent $::env(CLOCK_WINDOW_PERCENT)
set window_floor $::env(CLOCK_WINDOW_PS)
set report_path $::env(CHECK_REPORT)

# Clock arrival at a register pin, midway between early and late, from the clock's rising edge.
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  set rise [lindex [$clock waveform] 0]
  return [list [expr {($early + $late) / 2.0 - $rise}] [expr {$late - $rise}]]
}

# SINKS
# Rising-edge registers of each clock. SRAMs and clock gates are no sinks of the tree and are
# listed apart.
set sinks [dict create]
set clock_of [dict create]
set srams [dict create]
set untimed 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [$pin instance]
    set cell [get_name [get_lib_cells -of_objects $instance]]
    if {[string match ICG* $cell]} {
      continue
    }
    set times [arrival $pin $clock]
    if {$times eq ""} {
      incr untimed
      continue
    }
    if {[string match fakeram* $cell]} {
      dict set srams $name [get_full_name $instance] $times
      continue
    }
    dict set sinks $name [get_full_name $instance] $times
    dict set clock_of [get_full_name $instance] $name
  }
}

# PORT REGISTERS
# Registers that capture from an input or launch to an output with a delay on some clock.
set port_registers [dict create]
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {[get_property $end startpoint_clock] eq ""} {
    continue
  }
  set instance [get_full_name [[get_property $end endpoint] instance]]
  if {[dict exists $clock_of $instance]} {
    dict set port_registers $instance "from [get_full_name [get_property $end startpoint]]"
  }
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  if {[get_property $end endpoint_clock] eq ""} {
    continue
  }
  set instance [get_full_name [[get_property $end startpoint] instance]]
  if {[dict exists $clock_of $instance]} {
    dict set port_registers $instance "to [get_full_name [get_property $end endpoint]]"
  }
}

# FIGURES PER CLOCK
set report [open $report_path w]
set failures 0
set tree [expr {$::clock_tree_built ? "propagated through the tree" : "ideal, no tree yet"}]
puts "clocks: $tree; parasitics $parasitics"
puts $report "clocks: $tree; parasitics $parasitics"
if {$untimed > 0} {
  puts "$untimed register clock pins have no arrival and are left out"
}
if {[dict size $sinks] == 0} {
  puts "$check_name FAIL: no clocked register found"
  exit 1
}
dict for {name registers} $sinks {
  set clock [get_clocks $name]
  set period [get_property $clock period]
  set window [expr {max($window_percent / 100.0 * $period, $window_floor)}]
  set middles [lmap times [dict values $registers] {lindex $times 0}]
  set lates [lmap times [dict values $registers] {lindex $times 1}]
  set count [llength $middles]
  set mean [expr {[tcl::mathop::+ {*}$middles] / $count}]
  set low [tcl::mathfunc::min {*}$middles]
  set high [tcl::mathfunc::max {*}$middles]
  puts [format "%s: period %.0f ps, %d registers, insertion delay (early and late averaged) min %.1f, max %.1f, mean %.1f ps, latest late arrival %.1f ps, skew %.1f ps" \
    $name $period $count $low $high $mean [tcl::mathfunc::max {*}$lates] [expr {$high - $low}]]

  # Port registers against the window around the mean
  set worst 0.0
  set worst_register ""
  set outside 0
  set beyond_floor 0
  set ported 0
  dict for {instance path} $port_registers {
    if {[dict get $clock_of $instance] ne $name} {
      continue
    }
    incr ported
    set offset [expr {[lindex [dict get $registers $instance] 0] - $mean}]
    puts $report [format "%s %s %+.1f %s" $name $instance $offset $path]
    if {abs($offset) > abs($worst) || $worst_register eq ""} {
      set worst $offset
      set worst_register "$instance ($path)"
    }
    if {abs($offset) > $window} {
      incr outside
    }
    if {abs($offset) > $window_floor} {
      incr beyond_floor
    }
  }
  puts [format "%s: %d port registers, farthest %+.1f ps from the mean at %s; window +-%.1f ps, %d outside (%d beyond %.0f ps)" \
    $name $ported $worst $worst_register $window $outside $beyond_floor $window_floor]
  if {$ported == 0} {
    puts "$name: no port register found"
    incr failures
  }
  if {$outside > 0} {
    incr failures
  }
  if {[dict exists $srams $name]} {
    set sram_middles [lmap times [dict values [dict get $srams $name]] {lindex $times 0}]
    puts [format "%s: %d SRAM clock pins, %+.1f to %+.1f ps from the register mean" $name \
      [llength $sram_middles] [expr {[tcl::mathfunc::min {*}$sram_middles] - $mean}] \
      [expr {[tcl::mathfunc::max {*}$sram_middles] - $mean}]]

    # Each SRAM's clock pin against the registers that drive its other inputs (its bank's port
    # registers), with the pin's slew at this corner. These lines are figures for the records; the
    # sign-off's slack and clocks checks judge the SRAM paths and the pin's slew.
    dict for {instance times} [dict get $srams $name] {
      set drivers {}
      foreach input [get_pins -of_objects [get_cells $instance] -filter "direction == input"] {
        if {[get_property $input is_register_clock]} {
          continue
        }
        foreach start [get_fanin -to $input -startpoints_only -flat] {
          set driver [get_full_name [$start instance]]
          if {[dict exists $registers $driver]} {
            dict set drivers $driver [lindex [dict get $registers $driver] 0]
          }
        }
      }
      set clock_pin [lindex [get_pins -of_objects [get_cells $instance] -filter "is_clock == 1"] 0]
      set slew [get_property $clock_pin slew_max]
      if {[dict size $drivers] == 0} {
        puts [format "%s: SRAM %s clock at %+.1f ps from the register mean, slew %.1f ps, no port register found" \
          $name $instance [expr {[lindex $times 0] - $mean}] $slew]
        continue
      }
      set bank_mean [expr {[tcl::mathop::+ {*}[dict values $drivers]] / [dict size $drivers]}]
      puts [format "%s: SRAM %s clock %+.1f ps from its %d port registers' mean (%+.1f to %+.1f from each), slew %.1f ps" \
        $name $instance [expr {[lindex $times 0] - $bank_mean}] [dict size $drivers] \
        [expr {[lindex $times 0] - [tcl::mathfunc::max {*}[dict values $drivers]]}] \
        [expr {[lindex $times 0] - [tcl::mathfunc::min {*}[dict values $drivers]]}] $slew]
    }
  }
}
# Enable slack of every clock gate in front of an SRAM at this corner, for the records; the
# sign-off's slack check times these enables at every corner.
foreach gate [get_cells -quiet *u_bank*u_gate.u_cell] {
  set enable [get_pins -of_objects $gate -filter "direction == input && is_clock == 0"]
  foreach pin $enable {
    if {[get_name [get_property $pin liberty_port]] ne "ENA"} {
      continue
    }
    puts [format "bank clock gate %s: enable slack setup %+.1f ps, hold %+.1f ps" \
      [get_full_name $gate] [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}
close $report

if {$failures > 0} {
  puts "$check_name FAIL: port registers outside their window in $database"
  exit 1
}
puts "$check_name PASS: port registers within their window in $database ($tree)"
exit 0
