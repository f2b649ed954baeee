# PLACED LAYOUT PICTURE
set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(SRAM_MASTER).lef
read_def $::env(LAYOUT_DEF)

# Only highlighted cells are drawn, so buffers, clock cells and top-level glue
# stay black, and the grid and nets are left out.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# UNITS BY INSTANCE NAME
# The GUI fixes the color of each highlight group, and the legend names it.
# The names keep the DEF's escaped brackets, so ? stands for the backslash.
set units {
  {lane 0}              {u_lane?\[0*}  0  green
  {lane 1}              {u_lane?\[1*}  1  yellow
  {lane 2}              {u_lane?\[2*}  2  cyan
  {sequencer}           {u_seq*}       3  magenta
  {pivot}               {u_pivot*}     4  red
  {CSI unit}            {u_csi*}       8  orange
  {output unit}         {u_out*}       7  blue
  {register port}       {u_reg*}      15  turquoise
  {crossbar and SRAMs}  {u_xbar*}     13  brown
  {spares}              {spare_*}     12  pink
}
foreach {name pattern group color} $units {
  select -type Inst -name $pattern -highlight $group
}

# LEGEND BELOW THE DIE
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set column 0
foreach {name pattern group color} $units {
  set x [expr {4 + ($column % 5) * $width / 5}]
  set y [expr {$column < 5 ? -6 : -13}]
  gui::add_label $x $y $name "left center" $color 10
  incr column
}

# Offscreen, the view has no size of its own, so the area is given.
save_image -area [list 0 -17 $width $height] -width 900 $::env(LAYOUT_PICTURE)
exit
