# RESPIN A1 ON THE ROUTED A0 DATABASE
# Rewires placed spares by the edits that flow/a1_eco_map.py wrote, routes the changed nets from
# M2 up on A0's final database, and writes the result as the fill stage of the A1 variant. No
# cell is added, moved, resized or removed, and no master changes. Held as special wiring, the
# other nets shut spare outputs in and moved more nets than this incremental route does (runs/
# record eco-a1), so the router may move a neighbour; the own route comparison lists them.
read_db $::env(A1_START)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# EDIT CHECKS
# Every edit names the net that it expects to find, so a database other than the one mapped
# stops the script.
set touched [dict create]

proc a1_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net == "NULL"} {
    if {![string match a1_* $name]} {
      utl::error FLW 981 "net $name is not in the database"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc a1_iterm {instance pin} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst == "NULL"} {
    utl::error FLW 982 "instance $instance is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    utl::error FLW 983 "$instance has no pin $pin"
  }
  return $iterm
}

# Spares and their tie nets are dont_touch from their insertion; the mark is lifted for the
# edit alone.
proc a1_reconnect {iterm net} {
  global touched
  set inst [$iterm getInst]
  set inst_mark [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old != "NULL"} {
    dict set touched [$old getName] 1
    set old_mark [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_mark
  }
  set net_mark [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_mark
  $inst setDoNotTouch $inst_mark
  dict set touched [$net getName] 1
}

# A spare is free when each input is on a tie net and its output drives nothing.
proc a1_gate {change instance master inputs output} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst == "NULL" || [[$inst getMaster] getName] != $master} {
    utl::error FLW 984 "spare $instance is not a $master"
  }
  lassign $output out_pin out_net
  set out_iterm [a1_iterm $instance $out_pin]
  if {[$out_iterm getNet] != "NULL"} {
    utl::error FLW 985 "spare $instance is already used: $out_pin drives [[$out_iterm getNet] getName]"
  }
  if {[[ord::get_db_block] findNet $out_net] != "NULL"} {
    utl::error FLW 986 "net $out_net exists before the change"
  }
  foreach pair $inputs {
    lassign $pair pin net
    set iterm [a1_iterm $instance $pin]
    set tie [$iterm getNet]
    if {$tie == "NULL" || ![string match spare_*_low_* [$tie getName]]} {
      utl::error FLW 987 "spare $instance pin $pin is not on a tie net"
    }
  }
  a1_reconnect $out_iterm [a1_net $out_net]
  foreach pair $inputs {
    lassign $pair pin net
    if {$net != "-"} {
      a1_reconnect [a1_iterm $instance $pin] [a1_net $net]
    }
  }
  utl::info FLW 980 "$change: $instance ($master) drives $out_net"
}

proc a1_move {change instance pin from to} {
  set iterm [a1_iterm $instance $pin]
  set net [$iterm getNet]
  if {$net == "NULL" || [$net getName] != $from} {
    utl::error FLW 988 "$instance/$pin is not on $from"
  }
  a1_reconnect $iterm [a1_net $to]
  utl::info FLW 989 "$change: $instance/$pin moves from $from to $to"
}

# INCREMENTAL ROUTE
# Spare outputs that are now used, and pins that left a net, change the wiring of every net
# that they touch; those nets are routed again in full.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M6 0.10
global_route -start_incremental
source $::env(A1_EDITS)
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getSigType] in {POWER GROUND}} {
    utl::error FLW 990 "the change touches supply net $name"
  }
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 991 "[dict size $touched] nets are routed again"
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/a1_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
if {[file exists $::env(REPORTS_DIR)/a1_route_drc.rpt] && [file size $::env(REPORTS_DIR)/a1_route_drc.rpt] > 0} {
  utl::error FLW 992 "detailed routing left violations, see $::env(REPORTS_DIR)/a1_route_drc.rpt"
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] > 1 && [$net getWire] == "NULL"} {
    utl::error FLW 993 "changed net $name is not routed"
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/a1_antennas.log

# RESULT
if {[llength [$block getInsts]] != $cells_before} {
  utl::error FLW 994 "the cell count changed from $cells_before to [llength [$block getInsts]]"
}
set touched_file [open $::env(A1_TOUCHED) w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file
write_db $::env(RESULTS_DIR)/6_1_fill.odb
