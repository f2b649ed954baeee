# ROWS AROUND MACROS
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# TAPS
# Every row segment gets taps: one in the middle of a segment shorter than
# TAP_DISTANCE, else one at each end and more at most TAP_DISTANCE apart. This
# covers the short segments in the SRAM channels, which tapcell leaves empty
# when they are under 14 um, and keeps every cell well inside the 30 um rule.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set spacing [expr {round($::env(TAP_DISTANCE) * $dbu)}]

set taps 0
set row_index 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set first [$box xMin]
  set last [expr {[$box xMax] - $tap_width}]
  if {$last - $first <= $spacing} {
    set intervals 0
  } else {
    set intervals [expr {int(ceil(double($last - $first) / $spacing))}]
  }
  for {set i 0} {$i <= $intervals} {incr i} {
    set x [expr {$intervals == 0 ? ($first + $last) / 2 : $first + $i * ($last - $first) / $intervals}]
    set x [expr {$first + (($x - $first) / $site_width) * $site_width}]
    set tap [odb::dbInst_create $block $tap_master "TAP_${row_index}_$i"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus LOCKED
    incr taps
  }
  incr row_index
}
utl::info FLW 920 "placed $taps taps in $row_index row segments"
