# SRAM ROW
# Six facing pairs stand upright on the north edge, west to east: the CH pairs
# (banks 8 and 10, 9 and 11), then COV pair k with bank k of COV0 and of COV1.
# The west SRAM of a pair is mirrored so that both pin edges face the channel
# between them, which holds the two banks' port registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

set sram_by_bank [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  if {![regexp {bank\D{0,3}([0-9]+)} [$inst getName] -> bank]} {
    utl::error FLW 901 "SRAM [$inst getName] has no bank number in its name"
  }
  dict set sram_by_bank $bank $inst
}
if {[dict size $sram_by_bank] != 12} {
  utl::error FLW 902 "expected 12 SRAMs, found [dict size $sram_by_bank]"
}

set master [[dict get $sram_by_bank 0] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
# The top edge meets the core's, and the M4 pins stay on their tracks.
set m4_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
set sram_y [expr {floor(($core_top - $sram_height) / $m4_pitch + 1e-6) * $m4_pitch}]

proc snap_to_site {x origin pitch} {
  return [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
}

set x [snap_to_site $::env(SRAM_ROW_X) $core_left $site_width]
foreach pair {{8 10} {9 11} {0 4} {1 5} {2 6} {3 7}} {
  lassign $pair west_bank east_bank
  place_macro -macro_name [[dict get $sram_by_bank $west_bank] getName] \
    -location [list $x $sram_y] -orientation MY
  set x [snap_to_site [expr {$x + $sram_width + $::env(SRAM_CHANNEL_WIDTH)}] $core_left $site_width]
  place_macro -macro_name [[dict get $sram_by_bank $east_bank] getName] \
    -location [list $x $sram_y] -orientation R0
  set x [snap_to_site [expr {$x + $sram_width + $::env(SRAM_PAIR_GAP)}] $core_left $site_width]
}

# HALOS
set halo_dbu [expr {round($::env(SRAM_HALO) * $dbu)}]
dict for {bank inst} $sram_by_bank {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  utl::info FLW 903 "bank $bank [$inst getName] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]"
}
