# ==============================================================================
# spare_picture.tcl
# Routed base with the spare islands marked
# ==============================================================================

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_64x256.lef
read_lef $lef_dir/fakeram_256x128.lef
read_def $::env(DEF)

# Cells only, with the islands in the first highlight colour and their
# flops and clock gates in the second
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

select -type Inst -name "spare_*" -highlight 0
select -type Inst -name "spare_*_flop*" -highlight 1
select -type Inst -name "spare_*_icg*" -highlight 1

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 2400 $::env(IMAGE)
