# RESPIN A1 ON THE ROUTED A0 DATABASE
# Rewires placed spares by the edits that flow/a1_eco_map.py wrote and routes the changed nets
# from M2 up. The router moves wires of other nets to make way, so every other net is held as
# special wiring in this session, which reads A0's final DEF. Only the changed nets' routes are
# kept from here: flow/a1_splice_def.py puts them into A0's DEF. No cell is added, moved,
# resized or removed, and no master changes.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(A1_START_DEF)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# EDIT CHECKS
# Every edit names the net that it expects to find, so a database other than the one mapped
# stops the script.
set touched [dict create]
set changed_cells [dict create]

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
  global touched changed_cells
  set inst [$iterm getInst]
  dict set changed_cells [$inst getName] 1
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

# EDITS
source $::env(A1_EDITS)

# HELD WIRING
# Every other net keeps its shapes as special wires, which the router leaves alone. Held
# without exception, the wires of a spare cluster shut the new connections in (DRT-0073, or
# shorts that do not clear), so signal nets with a shape on M2 or M3 within A1_RELEASE_UM of a
# changed cell stay routable and may move. Clock nets are always held.
set release [expr {round($::env(A1_RELEASE_UM) * [$block getDbUnitsPerMicron])}]
set windows {}
foreach name [dict keys $changed_cells] {
  set box [[$block findInst $name] getBBox]
  lappend windows [list [expr {[$box xMin] - $release}] [expr {[$box yMin] - $release}] \
    [expr {[$box xMax] + $release}] [expr {[$box yMax] + $release}]]
}

proc a1_near {x1 y1 x2 y2} {
  global windows
  foreach window $windows {
    lassign $window wx1 wy1 wx2 wy2
    if {$x1 <= $wx2 && $x2 >= $wx1 && $y1 <= $wy2 && $y2 >= $wy1} {
      return 1
    }
  }
  return 0
}

proc a1_hold {net clock} {
  set wire [$net getWire]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  set shapes {}
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $step]} {
      set shape [odb::dbWirePathShape_shape_get $step]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {!$clock && $layer in {M1 M2 M3} && [a1_near [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        return 0
      }
      if {[$shape isVia]} {
        set box [$via getBBox]
        lappend shapes [list via $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
      } else {
        lappend shapes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] == "via"} {
      lassign $shape kind via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $shape kind layer x1 y1 x2 y2
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return 1
}

# The spares' tie nets run between the cluster's pins, and the change takes pins off them, so
# the router may move them too.
# Nets that a violation of an earlier try names are routable too.
set release_list [dict create]
if {[file exists $::env(A1_RELEASE_NETS)]} {
  set file [open $::env(A1_RELEASE_NETS)]
  foreach name [split [read $file] \n] {
    if {$name != ""} {
      dict set release_list $name 1
    }
  }
  close $file
}
set held 0
set released {}
set routed [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[string match spare_*_low_* $name]} {
    dict set routed $name 1
    continue
  }
  if {[dict exists $touched $name]} {
    dict set routed $name 1
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  if {[$net getWire] == "NULL"} {
    continue
  }
  set clock [expr {[$net getSigType] == "CLOCK" || [string match clknet* $name]}]
  if {![dict exists $release_list $name] && [a1_hold $net $clock]} {
    incr held
  } else {
    dict set routed $name 1
    lappend released $name
  }
}
utl::info FLW 979 "[llength $released] nets near the changed cells may move: [lsort $released]"
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getSigType] in {POWER GROUND}} {
    utl::error FLW 990 "the change touches supply net $name"
  }
}
utl::info FLW 991 "[dict size $routed] nets are routed, [dict size $touched] of them changed, $held are held"

# GLOBAL ROUTE OF THE CHANGED NETS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M6 0.10
global_route

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/a1_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
# The router's last check also reads the held special wires, whose shapes it judges one by one
# (minimum area, line ends, corners), so its report is counted here and not judged. The spliced
# design is checked in full as regular wiring afterwards.
set report [open $::env(REPORTS_DIR)/a1_route_drc.rpt]
set near 0
set other 0
foreach line [split [read $report] \n] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    set hit 0
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && [dict exists $routed $name]} {
        set hit 1
      }
    }
    if {$hit} {
      incr near
      utl::info FLW 997 "reported beside a routed net: $sources"
    } else {
      incr other
    }
  }
}
close $report
utl::info FLW 998 "the router reports $near markers beside routed nets and $other between held wires alone"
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
puts $touched_file [join [lsort [dict keys $routed]] \n]
close $touched_file
write_def $::env(A1_CHANGES_DEF)
