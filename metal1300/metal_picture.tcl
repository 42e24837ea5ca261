# ==============================================================================
# metal_picture.tcl
# Metal change with its spares and rerouted nets marked
# ==============================================================================

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_64x256.lef
read_lef $lef_dir/fakeram_256x128.lef
read_def $::env(DEF)
set block [ord::get_db_block]

set spare_file [open $::env(METAL_SPARES)]
gets $spare_file
set spares {}
while {[gets $spare_file line] >= 0} {
    lappend spares [lindex $line 0]
}
close $spare_file

set net_file [open $::env(METAL_TOUCHED)]
set nets [split [string trim [read $net_file]] "\n"]
close $net_file

# Cells and other wires hidden, so that the spares in use (first colour)
# and the rerouted nets (second colour) stand out
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

select -type Inst -name "spare_*" -highlight 2
foreach spare $spares {
    select -type Inst -name $spare -highlight 0
}
foreach net $nets {
    select -type Net -name $net -highlight 1
}

set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 2400 $::env(IMAGE)

# One zoom on each island in use and one on each far load of its spares,
# with the other wires hidden
proc centre_um {box} {
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set areas [dict create]
set islands [dict create]
foreach spare $spares {
    regexp {spare_(\d+)_} $spare -> island
    dict lappend islands $island [centre_um [[$block findInst $spare] getBBox]]
}
foreach {island points} $islands {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    dict set areas "island_$island" [list $x $y 12.0]
    dict set islands $island [list $x $y]
}
foreach spare $spares {
    regexp {spare_(\d+)_} $spare -> island
    lassign [dict get $islands $island] island_x island_y
    set output [[$block findInst $spare] findITerm Y]
    set net [$output getNet]
    foreach load [$net getITerms] {
        set inst [$load getInst]
        lassign [centre_um [$inst getBBox]] x y
        if {[string match "spare_${island}_*" [$inst getName]] || abs($x - $island_x) + abs($y - $island_y) < 20.0} {
            continue
        }
        regsub {\$_.*$} [$inst getName] {} name
        regsub -all {[^A-Za-z0-9]+} [regsub {^u_[a-z_]+\.} $name {}] _ name
        dict set areas [string trim $name _] [list $x $y 8.0]
    }
}

foreach {name area} $areas {
    lassign $area x y half
    save_image -area [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] \
        -width 1200 $::env(IMAGE_ZOOM)_$name.png
    puts "metal_picture: $name at ([format %.1f $x], [format %.1f $y]) um"
}
