# SPARE CLUSTERS
# The cluster nearest the pivot input stage gets the comparator and multiplexer
# cells of the pivot floor change.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set halo $::env(SRAM_HALO)

set spare_unit {
  NAND2xp5_ASAP7_75t_R 2
  NOR2xp33_ASAP7_75t_R 2
  INVx1_ASAP7_75t_R 2
  AOI22xp5_ASAP7_75t_R 1
  OAI22xp5_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  XOR2xp5_ASAP7_75t_R 1
  XNOR2xp5_ASAP7_75t_R 1
  MAJx2_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R 1
}
set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set inputs_per_tie 24
set pivot_cells 10

set ::dbu_squared [expr {$dbu * $dbu}]
proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu_squared)}]
}

# SRAM CHANNELS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [[$inst getBBox] xMin] $inst]
  }
}
set srams [lmap item [lsort -integer -index 0 $srams] {lindex $item 1}]
set sites {}
foreach {west east} $srams {
  set x [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2.0 / $dbu}]
  set y [expr {([[$west getBBox] yMin] + [[$west getBBox] yMax]) / 2.0 / $dbu}]
  lappend sites [list $x $y]
}

# LOGIC GRID
# The logic lies west of the SRAM row, east of it and in the band below it.
# Each region gets a grid of about SPARE_GRID um, refined until no point of the
# region is more than spare_reach from a site, which leaves room for the
# cluster's own size within 30 um.
set spare_reach 24.0
set row_left [expr {[[[lindex $srams 0] getBBox] xMin] / double($dbu) - $halo}]
set row_right [expr {[[[lindex $srams end] getBBox] xMax] / double($dbu) + $halo}]
set row_bottom [expr {[[[lindex $srams 0] getBBox] yMin] / double($dbu) - $halo}]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
lassign $::env(SPARE_GRID) pitch_x pitch_y
set regions [list \
  [list $core_left $core_bottom $row_left $core_top] \
  [list $row_left $core_bottom $row_right $row_bottom] \
  [list $row_right $core_bottom $core_right $core_top]]
foreach region $regions {
  lassign $region left bottom right top
  set width [expr {$right - $left}]
  set height [expr {$top - $bottom}]
  if {$width < 1.0 || $height < 1.0} {
    continue
  }
  set columns [expr {max(1, round($width / $pitch_x))}]
  set grid_rows [expr {max(1, round($height / $pitch_y))}]
  while {hypot($width / $columns / 2, $height / $grid_rows / 2) > $spare_reach} {
    if {$width / $columns * $pitch_y > $height / $grid_rows * $pitch_x} {
      incr columns
    } else {
      incr grid_rows
    }
  }
  for {set j 0} {$j < $grid_rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      lappend sites [list [expr {$left + ($i + 0.5) * $width / $columns}] \
        [expr {$bottom + ($j + 0.5) * $height / $grid_rows}]]
    }
  }
}

# PIVOT CLUSTER
set stage_x 0.0
set stage_y 0.0
set stage_count 0
foreach inst [$block getInsts] {
  if {[string match $::env(PIVOT_FLOOR_STAGE) [$inst getName]]} {
    lassign [$inst getLocation] x y
    set stage_x [expr {$stage_x + $x / double($dbu)}]
    set stage_y [expr {$stage_y + $y / double($dbu)}]
    incr stage_count
  }
}
if {$stage_count == 0} {
  utl::error FLW 930 "no instance matches the pivot input stage pattern $::env(PIVOT_FLOOR_STAGE)"
}
set stage_x [expr {$stage_x / $stage_count}]
set stage_y [expr {$stage_y / $stage_count}]
set pivot_site 0
set best 1e9
set index 0
foreach site $sites {
  lassign $site x y
  set distance [expr {hypot($x - $stage_x, $y - $stage_y)}]
  if {$distance < $best} {
    set best $distance
    set pivot_site $index
  }
  incr index
}

# MIX
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set unit_area 0.0
dict for {name count} $spare_unit {
  set unit_area [expr {$unit_area + $count * [master_area [$db findMaster $name]]}]
}
set share $::env(SPARE_SHARE)
set target [expr {$share * $cell_area / (1.0 - $share) / [llength $sites]}]
set fixed_area [expr {2 * [master_area $flop_master] + 4 * [master_area $tie_master]}]
set units [expr {max(1, round(($target - $fixed_area) / $unit_area))}]

# INSERTION
set scan_enable [[$block findBTerm scan_en] getNet]
set clock [[$block findBTerm clk] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set block_width [expr {round(6.0 * $dbu)}]

set spare_area 0.0
set spare_gates 0
set cluster 0
foreach site $sites {
  lassign $site x y
  set masters {}
  dict for {name count} $spare_unit {
    set copies [expr {$count * $units}]
    if {$cluster == $pivot_site && $name in {MAJx2_ASAP7_75t_R AO22x1_ASAP7_75t_R}} {
      set copies [expr {max($copies, $pivot_cells)}]
    }
    for {set n 0} {$n < $copies} {incr n} {
      lappend masters [$db findMaster $name]
    }
  }
  set cells {}
  set serial 0
  foreach master $masters {
    set cell [odb::dbInst_create $block $master "spare_${cluster}_$serial"]
    lappend cells $cell
    incr serial
  }
  for {set n 0} {$n < 2} {incr n} {
    set flop [odb::dbInst_create $block $flop_master "spare_${cluster}_flop_$n"]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect $scan_enable
    lappend cells $flop
  }

  # Inputs are tied low through signal wiring, a tie cell for every few.
  set tied $inputs_per_tie
  set ties 0
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$iterm getNet] ne "NULL"} {
        continue
      }
      if {[$mterm getName] eq "SI"} {
        continue
      }
      if {$tied == $inputs_per_tie} {
        set tie [odb::dbInst_create $block $tie_master "spare_${cluster}_tie_$ties"]
        set tie_net [odb::dbNet_create $block "spare_${cluster}_low_$ties"]
        [$tie findITerm L] connect $tie_net
        lappend cells $tie
        incr ties
        set tied 0
      }
      $iterm connect $tie_net
      incr tied
    }
  }

  # Gates and ties stay as they are; the flops stay free for the tree builder.
  foreach cell $cells {
    if {![string match *flop* [$cell getName]]} {
      foreach iterm [$cell getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
      $cell setDoNotTouch 1
    }
  }

  # Cells start in a block about 6 um wide at the site; detailed placement
  # legalizes them there.
  set cursor_x 0
  set cursor_y 0
  set block_rows [expr {int(ceil([llength $cells] * 0.45 / 6.0)) + 1}]
  set origin_x [expr {round(($x - 3.0) * $dbu)}]
  set origin_y [expr {round($y * $dbu) - $block_rows * $row_height / 2}]
  foreach cell $cells {
    set width [[$cell getMaster] getWidth]
    if {$cursor_x + $width > $block_width} {
      set cursor_x 0
      incr cursor_y $row_height
    }
    $cell setLocation [expr {$origin_x + $cursor_x}] [expr {$origin_y + $cursor_y}]
    $cell setPlacementStatus PLACED
    incr cursor_x $width
    set spare_area [expr {$spare_area + [master_area [$cell getMaster]]}]
    if {![string match *flop* [$cell getName]]} {
      incr spare_gates
    }
  }
  incr cluster
}
global_connect

set share_pct [expr {100.0 * $spare_area / ($cell_area + $spare_area)}]
utl::info FLW 931 [format "spares: %d clusters, %d units of the mix each, %d gates and ties, %d flops, %.1f um2, %.2f%% of %.1f um2 of cells" \
  $cluster $units $spare_gates [expr {2 * $cluster}] $spare_area $share_pct [expr {$cell_area + $spare_area}]]
lassign [lindex $sites $pivot_site] x y
utl::info FLW 932 [format "pivot cluster spare_%d at %.1f %.1f, %.1f um from the pivot input stage (%d cells)" \
  $pivot_site $x $y $best $stage_count]
