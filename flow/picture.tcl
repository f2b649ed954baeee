# PLACED LAYOUT PICTURE
set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(LAYOUT_DEF)

# Registers are highlighted by unit (combinational cells keep no unit name),
# and the grid and nets are left out.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Highlight selected" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set groups {u_csi* 0 u_xbar* 1 u_lane* 2 u_pivot* 3 u_seq* 3 u_out* 4 u_reg* 5 spare_* 6}
foreach {pattern group} $groups {
  select -type Inst -name $pattern -highlight $group
}
# Offscreen, the view has no size of its own, so the area is given.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 900 $::env(LAYOUT_PICTURE)
exit
