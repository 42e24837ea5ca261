# ==============================================================================
# routed_picture.tcl
# Picture of the routed layout from its DEF
# ==============================================================================

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_64x256.lef
read_lef $lef_dir/fakeram_256x128.lef
read_def $::env(DEF)

# Signal and clock wires are drawn, supply straps and fill cells are not.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Without -area the picture comes out empty after read_def.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 2400 $::env(IMAGE)
