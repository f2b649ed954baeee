# PLACED DESIGN
set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(SRAM_MASTER).lef
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {passed rule figure} {
  if {$passed} {
    puts "pass  $rule: $figure"
  } else {
    puts "FAIL  $rule: $figure"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# SETTINGS
# LAYOUT_CONFIG lists the flow's settings file and the configuration's own, which overrides it.
set settings [dict create]
foreach file $::env(LAYOUT_CONFIG) {
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
}
foreach name {START_UTILIZATION_PCT PLACE_DENSITY} {
  if {![dict exists $settings $name] || ![string is double -strict [dict get $settings $name]]} {
    result 0 "setting $name" "not set as a number in $::env(LAYOUT_CONFIG)"
    dict set settings $name 0
  }
}
foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
  result [expr {$value eq $expected}] "routing layer $name" $value
}

# OUTLINE AND UTILIZATION
# Utilization is taken from LAYOUT_START_DEF, after the scan swap and spare
# insertion and before placement repair: standard cells, taps and SRAMs over
# the core.
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set master_areas [dict create]
set master_fixed [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    dict set master_areas [$master getName] \
      [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict set master_fixed [$master getName] [expr {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"}]
  }
}
set start_area 0.0
set start_movable 0.0
set inside 0
set channel [open $::env(LAYOUT_START_DEF)]
while {[gets $channel line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
    set start_area [expr {$start_area + [dict get $master_areas $master]}]
    if {![dict get $master_fixed $master]} {
      set start_movable [expr {$start_movable + [dict get $master_areas $master]}]
    }
  }
}
close $channel
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * $start_area / $core_area}]
set planned [dict get $settings START_UTILIZATION_PCT]
result [expr {abs($utilization - $planned) <= 1.0}] "utilization $planned +- 1 % after swap and spares" \
  [format "%.2f %% (cells, taps and SRAMs %.1f um2, core %.1f x %.1f um)" \
    $utilization $start_area $core_width $core_height]
puts [format "info  utilization as placed: %.2f %% (cells and taps %.1f um2, SRAMs %.1f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]
set aspect [expr {$core_width / $core_height}]
result [expr {$aspect >= 4.0}] "aspect ratio >= 4" [format "%.2f" $aspect]

# PLACEMENT DENSITY
# Global placement stops where the cells at the start need more of the free area (the core less
# the SRAMs with their halos and the taps) than PLACE_DENSITY allows.
set blocked_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set sides [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
    lassign $sides left bottom right top
    set x0 [expr {max([$box xMin] - $left, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $bottom, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $right, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $top, [$core yMax])}]
    set blocked_area [expr {$blocked_area + [microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [dict get $master_areas [$master getName]]}]
  }
}
set free_area [expr {$core_area - $blocked_area - $tap_area}]
set density [dict get $settings PLACE_DENSITY]
set needed [expr {$start_movable / $free_area}]
result [expr {$needed < $density}] "cells at the start below PLACE_DENSITY $density of the free area" \
  [format "%.3f (cells %.1f um2, free %.1f um2 = core %.1f - SRAMs with halos %.1f - taps %.1f)" \
    $needed $start_movable $free_area $core_area $blocked_area $tap_area]

# SRAM ROW
# Twelve SRAMs on the north edge in six facing pairs, west to east: CH banks
# (8, 10), (9, 11), then COV banks (k, k + 4). The west SRAM of a pair is
# mirrored (pins east), the east one is not (pins west), with a channel of at
# least 14 um between them; each keeps a 2 um halo that no row enters.
result [expr {[llength $macros] == 12}] "SRAM count" [llength $macros]
set ordered [lmap item [lsort -integer -index 0 [lmap inst $macros {list [[$inst getBBox] xMin] $inst}]] {lindex $item 1}]
set expected_banks {8 10 9 11 0 4 1 5 2 6 3 7}
set index 0
foreach {west east} $ordered {
  set banks {}
  foreach inst [list $west $east] {
    regexp {bank\D{0,3}([0-9]+)} [$inst getName] -> bank
    lappend banks $bank
  }
  set wanted [lrange $expected_banks [expr {2 * $index}] [expr {2 * $index + 1}]]
  result [expr {$banks eq $wanted}] "pair $index banks" "$banks (wanted $wanted)"
  set orients [list [$west getOrient] [$east getOrient]]
  result [expr {$orients eq {MY R0}}] "pair $index facing orientation" $orients
  set gap [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  result [expr {$gap >= 14.0 - 1e-6}] "pair $index channel >= 14 um" [format "%.3f um" $gap]
  incr index
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  result [expr {[$box yMax] == [$core yMax]}] "$name on the north edge" [format "top %.3f, core top %.3f" [microns [$box yMax]] [microns [$core yMax]]]
  set halo [$inst getHalo]
  set halo_ok [expr {$halo ne "NULL"}]
  if {$halo_ok} {
    foreach side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
      set halo_ok [expr {$halo_ok && $side >= 2 * $dbu}]
    }
  }
  result $halo_ok "$name halo >= 2 um" [expr {$halo eq "NULL" ? "none" : [lmap side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {microns $side}]}]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  result [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "$name on the manufacturing grid" \
    "[microns [$box xMin]] [microns [$box yMin]]"
}
set intruding 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    set keep [expr {2 * $dbu}]
    if {[$row_box xMin] < [$box xMax] + $keep && [$box xMin] - $keep < [$row_box xMax] \
        && [$row_box yMin] < [$box yMax] + $keep && [$box yMin] - $keep < [$row_box yMax]} {
      incr intruding
    }
  }
}
result [expr {$intruding == 0}] "no row inside an SRAM halo" "$intruding rows"

# TAPS
# Every row segment holds a tap, the short ones in the SRAM channels included.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set bare_rows 0
set channel_rows 0
set bare_channel_rows 0
set channels {}
foreach {west east} $ordered {
  lappend channels [list [[$west getBBox] xMax] [[$east getBBox] xMin]]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  set in_channel 0
  foreach span $channels {
    lassign $span left right
    if {[$box xMin] >= $left && [$box xMax] <= $right} {
      set in_channel 1
    }
  }
  incr channel_rows $in_channel
  if {!$tapped} {
    incr bare_rows
    incr bare_channel_rows $in_channel
  }
}
result [expr {$channel_rows > 0 && $bare_channel_rows == 0}] "a tap in every SRAM channel row segment" \
  "$bare_channel_rows of $channel_rows without"
result [expr {$bare_rows == 0}] "a tap in every row segment" "$bare_rows of [llength [$block getRows]] without"

# PINS
# csi_* north over the CSI unit, wgt_* south under the output unit, the
# register port, clocks, resets and test pins west, all on M2 to M7.
set die [$block getDieArea]
set sram_left [[[lindex $ordered 0] getBBox] xMin]
set misplaced {}
set layers_ok 1
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {M2 M3 M4 M5 M6 M7}} {
    set layers_ok 0
  }
  if {[string match csi_* $name]} {
    set side [expr {[$box yMax] >= [$die yMax] && [$box xMax] <= $sram_left ? "ok" : "not north over the CSI unit"}]
  } elseif {[string match wgt_* $name]} {
    set side [expr {[$box yMin] <= [$die yMin] && [$box xMax] <= $sram_left ? "ok" : "not south under the output unit"}]
  } else {
    set side [expr {[$box xMin] <= [$die xMin] ? "ok" : "not west"}]
  }
  if {$side ne "ok"} {
    lappend misplaced "$name $side"
  }
}
result [expr {[llength $misplaced] == 0}] "pin sides" \
  [expr {[llength $misplaced] == 0 ? "[llength [$block getBTerms]] pins" : [lrange $misplaced 0 9]}]
result $layers_ok "pin layers M2 to M7" [expr {$layers_ok ? "yes" : "no"}]

# SCAN CHAINS
# Sixteen chains from scan_in[k] to scan_out[k] through SI and QN: chains 0 to
# 14 on clk within one flop of each other, chain 15 on reg_clk, no clock mixed,
# every scan flop in exactly one chain and no synchronizer stage in any.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
        set next [[$driver findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Placement repair may put buffers into a chain: the next SI or scan_out is
# looked for through buffers and inverters.
proc chain_loads {net} {
  set found [dict create ports {} flops {}]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict lappend found ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        dict lappend found flops $inst
      } elseif {![$iterm isOutputSignal] && [regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set sync_pattern {(^|[./])u_[A-Za-z0-9_]*sync[A-Za-z0-9_]*(\[[0-9]+\])?[./]}
set lengths {}
set chain_faults {}
for {set k 0} {$k < 16} {incr k} {
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$k\] missing"
    lappend lengths 0
    continue
  }
  set net [$scan_in getNet]
  set clocks {}
  set length 0
  set ends_out 0
  while 1 {
    set loads [chain_loads $net]
    if {"scan_out\[$k\]" in [dict get $loads ports]} {
      set ends_out 1
    }
    set next [dict get $loads flops]
    if {[llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    set name [$flop getName]
    if {[dict get $scan_flops $name]} {
      lappend chain_faults "$name twice"
      break
    }
    dict set scan_flops $name 1
    if {[regexp $sync_pattern $name]} {
      lappend chain_faults "synchronizer stage $name in chain $k"
    }
    set port [clock_port [[$flop findITerm CLK] getNet]]
    if {$port ni $clocks} {
      lappend clocks $port
    }
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {!$ends_out} {
    lappend chain_faults "chain $k does not reach scan_out\[$k\]"
  }
  set wanted [expr {$k < 15 ? "clk" : "reg_clk"}]
  if {$clocks ne [list $wanted]} {
    lappend chain_faults "chain $k clocks '$clocks', wanted $wanted"
  }
  lappend lengths $length
}
set clk_lengths [lrange $lengths 0 14]
set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
set unchained [llength [lsearch -all -exact [dict values $scan_flops] 0]]
result [expr {[llength $chain_faults] == 0}] "16 chains scan_in to scan_out, one clock each" \
  [expr {[llength $chain_faults] == 0 ? "lengths $lengths" : [lrange $chain_faults 0 5]}]
result [expr {$spread <= 1}] "clk chains balanced within one flop" "spread $spread"
result [expr {$unchained == 0}] "every scan flop in a chain" "$unchained of [dict size $scan_flops] outside"

# SPARES
# Spare area 2 to 3 % of the standard cells (taps aside); gates and two spare
# flops within 30 um of every cell; the cluster nearest the pivot input stage
# holds at least 10 MAJ and 10 AO22.
set spare_area 0.0
set other_area 0.0
set clusters [dict create]
set spare_flops {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[regexp {^spare_([0-9]+)_(flop_)?} [$inst getName] -> cluster flop]} {
    set spare_area [expr {$spare_area + $area}]
    if {$flop ne ""} {
      lappend spare_flops [list $x $y]
    } else {
      dict lappend clusters $cluster [list $x $y [$master getName]]
    }
  } else {
    set other_area [expr {$other_area + $area}]
    lappend cells [list $x $y [$inst getName]]
  }
}
set share [expr {100.0 * $spare_area / ($spare_area + $other_area)}]

# Spare flops hang on ungated clk nets, and spare inputs on tie cells.
set gated_flops 0
set loose_inputs 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match *_flop_* [$inst getName]]} {
    set net [[$inst findITerm CLK] getNet]
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getInst] getMaster] : [continue]}}]
    if {[clock_port $net] ne "clk" || [lsearch -glob [lmap master $drivers {$master getName}] ICG*] >= 0} {
      incr gated_flops
    }
    set inputs [list [$inst findITerm D]]
  } else {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
        lappend inputs $iterm
      }
    }
  }
  foreach iterm $inputs {
    set tied 0
    if {[$iterm getNet] ne "NULL"} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      incr loose_inputs
    }
  }
}
result [expr {$gated_flops == 0}] "spare flops on ungated clk nets" "$gated_flops gated or on another clock"
result [expr {$loose_inputs == 0}] "spare inputs tied to tie cells" "$loose_inputs not tied"
result [expr {$share >= 2.0 && $share <= 3.0}] "spare share 2 to 3 %" \
  [format "%.2f %% (%.1f um2 of %.1f um2, %d clusters)" $share $spare_area [expr {$spare_area + $other_area}] [dict size $clusters]]

# A cluster counts from its centre plus its own radius, so every gate of it
# lies within the figure given.
set centres {}
dict for {cluster members} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 0]}]
    set sum_y [expr {$sum_y + [lindex $member 1]}]
  }
  set cx [expr {$sum_x / [llength $members]}]
  set cy [expr {$sum_y / [llength $members]}]
  set radius 0.0
  foreach member $members {
    set radius [expr {max($radius, hypot([lindex $member 0] - $cx, [lindex $member 1] - $cy))}]
  }
  lappend centres [list $cx $cy $radius $cluster]
}
set worst_gate 0.0
set worst_flop 0.0
set worst_gate_cell ""
set worst_flop_cell ""
foreach cell $cells {
  lassign $cell x y name
  set nearest 1e9
  foreach centre $centres {
    lassign $centre cx cy radius
    set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy) + $radius)}]
  }
  if {$nearest > $worst_gate} {
    set worst_gate $nearest
    set worst_gate_cell $name
  }
  set first 1e9
  set second 1e9
  foreach flop $spare_flops {
    set distance [expr {hypot($x - [lindex $flop 0], $y - [lindex $flop 1])}]
    if {$distance < $first} {
      set second $first
      set first $distance
    } elseif {$distance < $second} {
      set second $distance
    }
  }
  if {$second > $worst_flop} {
    set worst_flop $second
    set worst_flop_cell $name
  }
}
result [expr {$worst_gate <= 30.0}] "spare gates within 30 um of every cell" \
  [format "worst %.1f um at %s" $worst_gate $worst_gate_cell]
result [expr {$worst_flop <= 30.0}] "two spare flops within 30 um of every cell" \
  [format "worst %.1f um at %s" $worst_flop $worst_flop_cell]

set stage_pattern [dict get $settings PIVOT_FLOOR_STAGE]
set field_pattern [dict get $settings PIVOT_FLOOR_FIELD]
set stage_x 0.0
set stage_y 0.0
set stage_count 0
foreach cell $cells {
  if {[string match $stage_pattern [lindex $cell 2]]} {
    set stage_x [expr {$stage_x + [lindex $cell 0]}]
    set stage_y [expr {$stage_y + [lindex $cell 1]}]
    incr stage_count
  }
}
set pivot_mix "no cell matches $stage_pattern"
set pivot_ok 0
if {$stage_count > 0} {
  set stage_x [expr {$stage_x / $stage_count}]
  set stage_y [expr {$stage_y / $stage_count}]
  set best 1e9
  foreach centre $centres {
    lassign $centre cx cy radius cluster
    set distance [expr {hypot($stage_x - $cx, $stage_y - $cy)}]
    if {$distance < $best} {
      set best $distance
      set nearest_cluster $cluster
    }
  }
  set majority 0
  set and_or 0
  foreach member [dict get $clusters $nearest_cluster] {
    incr majority [string match MAJ* [lindex $member 2]]
    incr and_or [string match AO22* [lindex $member 2]]
  }
  set pivot_ok [expr {$majority >= 10 && $and_or >= 10}]
  set pivot_mix [format "cluster %s, %.1f um away: %d MAJ, %d AO22" $nearest_cluster $best $majority $and_or]
}
result $pivot_ok "pivot cluster holds 10 MAJ and 10 AO22" $pivot_mix

# The floor field's flops lie beside the stage register that the respin feeds.
set field_distance 0.0
set field_count 0
foreach cell $cells {
  if {[string match $field_pattern [lindex $cell 2]]} {
    set field_distance [expr {max($field_distance, hypot([lindex $cell 0] - $stage_x, [lindex $cell 1] - $stage_y))}]
    incr field_count
  }
}
result [expr {$field_count > 0 && $field_distance <= 30.0}] "pivot floor field within 30 um of the input stage" \
  [format "%d flops, farthest %.1f um" $field_count $field_distance]

# VERDICT
if {$failures > 0} {
  puts "floorplan check: $failures rules failed"
  exit 1
}
puts "floorplan check: all rules passed"
exit 0
