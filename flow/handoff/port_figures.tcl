# LIBRARIES
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
if {$::env(HANDOFF_MODEL) ne ""} {
  read_liberty $::env(HANDOFF_MODEL)
}

# NETLIST
# The routed netlist of the block, or a wrapper around one instance of its timing model.
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# CONSTRAINTS AND PARASITICS
# The port budgets are read before the tree counts as built, so that they count from the clock
# port in both views. The reference pin of the signed-off constraints is a register of the flat
# netlist, which the model has not.
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Every input, clocks included, gets one ideal transition, a point of every slew axis of the
# model, so that both views see the same slew at the pin and the model is read without
# interpolation in slew.
set_input_transition $::env(HANDOFF_INPUT_TRANSITION) [all_inputs]

if {$::env(HANDOFF_SPEF) ne ""} {
  read_spef $::env(HANDOFF_SPEF)
}

# The model's clock-to-output and through arcs carry no derate, where the flat timing derates
# every cell and net on those paths. The model cell takes the early and late factors given, the
# block's own, so that both views scale those paths alike. Setup and hold arcs are checks, which
# no cell derate touches, and the model wrote them derated already.
if {$::env(HANDOFF_MODEL) ne ""} {
  lassign $::env(HANDOFF_MODEL_DERATE) early late
  set model_cell [get_lib_cells [get_property [get_cells u_block] ref_name]]
  set_timing_derate -early -cell_delay $early $model_cell
  set_timing_derate -late -cell_delay $late $model_cell
  puts "model cell derate: early $early, late $late"
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# PORT FIGURES
# One line for each worst path: kind, port, clock or far port, delay, edge at the port, slack in
# ps, the path's endpoint or startpoint. A search that finds only paths of another kind asks for
# more paths, up to the limit, and fails beyond it.
set clock_ports [get_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]]
set path_limit 512
set figures [open $::env(HANDOFF_OUTPUT).tmp w]

proc is_port {pin} {
  expr {[get_property $pin is_port]}
}

proc worst_path {arguments want} {
  global path_limit
  for {set count 8} {$count <= $path_limit} {set count [expr {$count * 4}]} {
    set ends [find_timing_paths {*}$arguments -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
      if {[{*}$want $end]} {
        return $end
      }
    }
    if {[llength $ends] < $count} {
      return ""
    }
  }
  error "find_timing_paths $arguments: no path of the kind asked among the first $path_limit"
}

proc ends_inside {end} {
  expr {![is_port [get_property $end endpoint]]}
}

proc starts_inside {end} {
  expr {![is_port [get_property $end startpoint]]}
}

proc write_figure {prefix kind port other delay edge end far} {
  global figures
  set slack [format %.3f [expr {[$end slack] * 1e12}]]
  puts $figures $prefix[join [list $kind [get_full_name $port] $other $delay $edge $slack [get_full_name $far]] "\t"]
}

# Setup and hold at each input against each clock, and with THROUGH set its paths to outputs.
# PREFIX starts each line.
proc input_figures {prefix through} {
  global figures clock_ports
  foreach port [all_inputs] {
    if {[lsearch -exact $clock_ports $port] >= 0} continue
    if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]] == 0} {
      puts $figures $prefix[join [list unloaded [get_full_name $port] - - - - -] "\t"]
      continue
    }
    foreach delay {max min} {
      set kind [expr {$delay eq "max" ? "setup" : "hold"}]
      foreach edge {rise fall} {
        foreach clock [all_clocks] {
          set end [worst_path [list -${edge}_from $port -to $clock -path_delay $delay] ends_inside]
          if {$end ne ""} {
            write_figure $prefix $kind $port [get_name $clock] $delay $edge $end [get_property $end endpoint]
          }
        }
        if {!$through} continue
        foreach end [find_timing_paths -${edge}_from $port -to [all_outputs] -path_delay $delay \
                       -group_path_count 1000 -endpoint_path_count 1] {
          set output [get_property $end endpoint]
          write_figure $prefix through $port [get_full_name $output] $delay $edge $end $output
        }
      }
    }
  }
}

# Clock to output, early and late, from each clock
proc output_figures {} {
  foreach port [all_outputs] {
    foreach delay {max min} {
      foreach edge {rise fall} {
        foreach clock [all_clocks] {
          set end [worst_path [list -from $clock -${edge}_to $port -path_delay $delay] starts_inside]
          if {$end ne ""} {
            write_figure "" output $port [get_name $clock] $delay $edge $end [get_property $end startpoint]
          }
        }
      }
    }
  }
}

# CALIBRATION
# With HANDOFF_DATA_TRANSITIONS set, the session writes only the setup and hold figures of the
# inputs, once for each transition given to every input but the clocks, each line headed by
# that transition. The clocks keep the transition above.
set data_transitions [expr {[info exists ::env(HANDOFF_DATA_TRANSITIONS)] ? $::env(HANDOFF_DATA_TRANSITIONS) : ""}]
if {$data_transitions ne ""} {
  set data_inputs [lmap port [all_inputs] {
    if {[lsearch -exact $clock_ports $port] >= 0} continue
    set port
  }]
  foreach transition $data_transitions {
    set_input_transition $transition $data_inputs
    input_figures "$transition\t" 0
  }
} else {
  input_figures "" 1
  output_figures
}

close $figures
file rename -force $::env(HANDOFF_OUTPUT).tmp $::env(HANDOFF_OUTPUT)
