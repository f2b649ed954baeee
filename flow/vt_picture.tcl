# PICTURE BY THRESHOLD VOLTAGE
set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(SRAM_MASTER).lef
read_def $::env(LAYOUT_DEF)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# CELLS BY FLAVOR
# The selection filter takes whole master names, so each master in use is selected on its own.
# Taps, fill and the SRAMs stay black.
set flavors {
  RVT  _ASAP7_75t_R   2 cyan
  LVT  _ASAP7_75t_L   1 yellow
  SLVT _ASAP7_75t_SL  4 red
}
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match {TAPCELL*} $master] && ![string match {FILLER*} $master]} {
    dict incr masters $master
  }
}
set counts [dict create RVT 0 LVT 0 SLVT 0]
dict for {master count} $masters {
  foreach {name suffix group color} $flavors {
    if {[string match "*$suffix" $master]} {
      select -type Inst -filter "Master=$master" -highlight $group
      dict incr counts $name $count
    }
  }
}

# LEGEND BELOW THE DIE
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set total [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT]}]
set column 0
foreach {name suffix group color} $flavors {
  set share [expr {100.0 * [dict get $counts $name] / $total}]
  gui::add_label [expr {4 + $column * $width / 3}] -6 [format "%s %d cells, %.1f%%" $name [dict get $counts $name] $share] \
    "left center" $color 10
  incr column
}
puts [format "cells by flavor: RVT %d, LVT %d, SLVT %d" [dict get $counts RVT] [dict get $counts LVT] [dict get $counts SLVT]]

save_image -area [list 0 -10 $width $height] -width 900 $::env(LAYOUT_PICTURE)
exit
