# ==============================================================================
# check_lef.tcl
# Abstract and model read back into a small top
# ==============================================================================

source [file join [file dirname [info script]] wrapper.tcl]
set dir $::env(CHECK_DIR)

set ports [write_wrapper $::env(CHECK_NETLIST) $dir/wrapper.v]

foreach lef $::env(CHECK_TECH_LEF) {
    read_lef $lef
}
read_lef $::env(CHECK_LEF)
read_liberty $::env(CHECK_MODEL)

set db [ord::get_db]
set master [$db findMaster orizaba_vmf]
if {$master eq "NULL"} {
    error "check_lef: the abstract has no macro orizaba_vmf"
}

# ------------------------------------------------------------------------------
# Size, pins and obstructions of the abstract
# ------------------------------------------------------------------------------

set dbu [[$db getTech] getDbUnitsPerMicron]
lassign $::env(CHECK_DIE) die_width die_height
set width  [expr {[$master getWidth]  * 1000 / $dbu}]
set height [expr {[$master getHeight] * 1000 / $dbu}]
if {$width != $die_width || $height != $die_height} {
    error "check_lef: macro is $width x $height nm, the die $die_width x $die_height nm"
}

set signal_pins {}
set supply_layers {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    if {![llength $layers]} {
        error "check_lef: pin $name has no shape"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply_layers $name [lsort -unique $layers]
    } else {
        lappend signal_pins $name
    }
}

set netlist_ports [lsort [dict keys $ports]]
set missing [lmap port $netlist_ports { expr {$port in $signal_pins ? [continue] : $port} }]
set extra   [lmap pin $signal_pins { expr {$pin in $netlist_ports ? [continue] : $pin} }]
if {[llength $missing] || [llength $extra]} {
    error "check_lef: abstract lacks [llength $missing] ports ([lrange $missing 0 4]) and has [llength $extra] others ([lrange $extra 0 4])"
}

if {[dict get $supply_layers VDD] ne "M9" || [dict get $supply_layers VSS] ne "M9"} {
    error "check_lef: supply pins are on [dict get $supply_layers VDD] and [dict get $supply_layers VSS], not on M9 alone"
}

set blocked [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked} {
        error "check_lef: no obstruction on $layer"
    }
}

# ------------------------------------------------------------------------------
# Model pins against the netlist
# ------------------------------------------------------------------------------

set cell [lindex [get_lib_cells */orizaba_vmf] 0]
if {$cell eq ""} {
    error "check_lef: the model has no cell orizaba_vmf"
}
set model_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_property $pin name }]]
set model_pins [lmap pin $model_pins { expr {[regexp {^(VDD|VSS)$} $pin] ? [continue] : $pin} }]
if {$model_pins ne $netlist_ports} {
    set missing [lmap port $netlist_ports { expr {$port in $model_pins ? [continue] : $port} }]
    error "check_lef: model has [llength $model_pins] pins for [llength $netlist_ports] ports, lacking [lrange $missing 0 4]"
}

# ------------------------------------------------------------------------------
# Small top with the block as a macro
# ------------------------------------------------------------------------------

read_verilog $dir/wrapper.v
link_design orizaba_vmf_wrapper

# A 20 um ring around the block leaves room for the wires to its pins.
set margin 20.0
set top_width  [expr {$die_width / 1000.0 + 2 * $margin}]
set top_height [expr {$die_height / 1000.0 + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $top_width $top_height] \
    -core_area [list 2.16 2.16 [expr {$top_width - 2.16}] [expr {$top_height - 2.16}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

set block [[ord::get_db_block] findInst u_block]
$block setOrigin [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$block setPlacementStatus FIRM

set_routing_layers -signal M2-M7
place_pins -hor_layers M4 -ver_layers M5
global_route -allow_congestion

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] && ![llength [$net getGuides]]} {
        incr unrouted
    }
}
if {$unrouted} {
    error "check_lef: $unrouted nets to the block have no global route"
}

puts [format "check_lef: macro %.3f x %.3f um, %d signal pins, VDD and VSS on M9, model pins match" \
    [expr {$width / 1000.0}] [expr {$height / 1000.0}] [llength $signal_pins]]
puts "check_lef: block placed at ($margin, $margin) um in a top of $top_width x $top_height um, every net routed globally"
