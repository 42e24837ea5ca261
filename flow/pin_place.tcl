# ==============================================================================
# pin_place.tcl
# Places every port from the generated pin order
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_left    [expr {[$die xMin] / double($dbu)}]
set die_bottom  [expr {[$die yMin] / double($dbu)}]
set die_right   [expr {[$die xMax] / double($dbu)}]
set die_top     [expr {[$die yMax] / double($dbu)}]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

set channel [open $::env(PIN_ORDER_FILE)]
set pins_by_span [dict create]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    lassign $line edge group pin
    set span [dict get {
        ar north_ar  core_clock north_ar
        r_control north_r  r_data north_r
        pixel_clock north_pixel  pixel north_pixel
        ring_in west  ring_out east  scan south
    } $group]
    dict lappend pins_by_span $span $pin
}
close $channel

# ------------------------------------------------------------------------------
# Spans from the macro rows
# ------------------------------------------------------------------------------

proc row_extent {master_name} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set low  1e30
    set high -1e30
    set bottom 1e30
    set top -1e30
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set box [$inst getBBox]
        set low    [expr {min($low, [$box xMin] / double($dbu))}]
        set high   [expr {max($high, [$box xMax] / double($dbu))}]
        set bottom [expr {min($bottom, [$box yMin] / double($dbu))}]
        set top    [expr {max($top, [$box yMax] / double($dbu))}]
    }
    return [list $low $high $bottom $top]
}

lassign [row_extent fakeram7_64x256] burst_left burst_right burst_bottom burst_top
lassign [row_extent fakeram_256x128] line_left line_right line_bottom line_top

# The R group sits over the burst-buffer row and the pixel bus over the east
# gap beside it. The AR group takes the west part in proportion to its count.
set ar_count [llength [dict get $pins_by_span north_ar]]
set r_count  [llength [dict get $pins_by_span north_r]]
set ar_end [expr {$core_left + ($burst_right - $core_left) * $ar_count / double($ar_count + $r_count)}]

set halo [lindex $::env(MACRO_PLACE_HALO) 1]
set band_low  [expr {$line_top + $halo}]
set band_high [expr {$burst_bottom - $halo}]

set spans [dict create \
    north_ar    [list north $core_left $ar_end] \
    north_r     [list north $ar_end $burst_right] \
    north_pixel [list north $burst_right $core_right] \
    west        [list west $band_low $band_high] \
    east        [list east $band_low $band_high] \
    south       [list south $core_left $core_right]]

# ------------------------------------------------------------------------------
# Placement on tracks
# ------------------------------------------------------------------------------

proc track_grid {layer_name direction} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {$direction eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    return [list [expr {$origin / double($dbu)}] [expr {$step / double($dbu)}]]
}

# Same layers as the flow's pin placer
set vertical_layer   M5
set horizontal_layer M4
lassign [track_grid $vertical_layer x] x_origin x_step
lassign [track_grid $horizontal_layer y] y_origin y_step

set placed 0
dict for {span_name pins} $pins_by_span {
    lassign [dict get $spans $span_name] edge low high
    set count [llength $pins]
    set pitch [expr {($high - $low) / $count}]
    set previous -1e30
    set index 0
    foreach pin $pins {
        set along [expr {$low + ($index + 0.5) * $pitch}]
        if {$edge in {north south}} {
            set along [expr {$x_origin + round(($along - $x_origin) / $x_step) * $x_step}]
            set layer $vertical_layer
            set min_step $x_step
        } else {
            set along [expr {$y_origin + round(($along - $y_origin) / $y_step) * $y_step}]
            set layer $horizontal_layer
            set min_step $y_step
        }
        if {$along - $previous < 2 * $min_step - 1e-6} {
            error "pin_place: $pin is closer than two tracks to the pin before it"
        }
        set location [dict get [list \
            north [list $along $die_top] \
            south [list $along $die_bottom] \
            west  [list $die_left $along] \
            east  [list $die_right $along]] $edge]
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        set previous $along
        incr index
        incr placed
    }
}

set ports [llength [$block getBTerms]]
if {$placed != $ports} {
    error "pin_place: $placed pins placed for $ports ports"
}
puts "pin_place: $placed pins placed"
