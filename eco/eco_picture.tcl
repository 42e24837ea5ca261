# ==============================================================================
# eco_picture.tcl
# Picture of the ECO layout with the new cells marked
# ==============================================================================

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_64x256.lef
read_lef $lef_dir/fakeram_256x128.lef
read_def $::env(DEF)

# Cells only, so that the new ones stand out
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

select -type Inst -name "eco_mute*" -highlight 0
select -type Inst -name "*_mute\$_DFFE_PP_" -highlight 1

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 2400 $::env(IMAGE)

# The pixel output registers and their mute gates, at the north-east corner
save_image -area {240 165 284 228} -width 1200 $::env(IMAGE_ZOOM)
