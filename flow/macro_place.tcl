# ==============================================================================
# macro_place.tcl
# Burst-buffer and line-buffer rows in mirrored pairs
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set core_width  [expr {$core_right - $core_left}]

global site_width

# Macro x snaps to the site, y to a common multiple of the row and M4 pitch,
# so that the macros' M4 pins sit on tracks.
set site_width 0.054
set y_grid     2.16

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Each pair is placed MY then R0, so both pin edges face the channel between
# them, and neighbouring pairs stand back to back.
proc place_pairs {macros x_start y channel} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x $x_start
    foreach {left right} $macros {
        set width [expr {[[$left getMaster] getWidth] / double($dbu)}]
        place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY
        set x [snap_up [expr {$x + $width + $channel}] $::site_width]
        place_macro -macro_name [$right getName] -location [list $x $y] -orientation R0
        # Back to back, the obstructions are wide metal, which asks 0.072 um
        # of M4 spacing.
        set x [snap_up [expr {$x + $width + 0.072}] $::site_width]
    }
    return $x
}

# ------------------------------------------------------------------------------
# Line buffers along the south edge
# ------------------------------------------------------------------------------

# Sorted by name, the nine main-zoom macros come first and the three
# picture-in-picture macros last. The ninth main-zoom macro pairs with the
# first picture-in-picture macro, so that all twelve face a shared channel.
set line_buffers [macros_of fakeram_256x128]
if {[llength $line_buffers] != 12} {
    error "macro_place: [llength $line_buffers] line-buffer macros, 12 expected"
}
set line_width [expr {[[[lindex $line_buffers 0] getMaster] getWidth] / double($dbu)}]

# The row spans the core from edge to edge, so no short row is left beside it.
set line_channel [snap_down [expr {($core_width - 12 * $line_width) / 6.0 - 2 * $site_width}] $site_width]
set line_end [place_pairs $line_buffers $core_left $core_bottom $line_channel]
puts [format "macro_place: line-buffer channel %.3f um, row ends %.3f um from the core edge" \
          $line_channel [expr {$core_right - $line_end}]]

# ------------------------------------------------------------------------------
# Burst buffers under the R pins
# ------------------------------------------------------------------------------

# The row starts at the west core edge and leaves the same width as a channel
# at the east end for the pixel FIFO and timing generator. A band of rows above
# it holds the AR and R registers.
set north_band 10.8
set burst_buffers [macros_of fakeram7_64x256]
if {[llength $burst_buffers] != 6} {
    error "macro_place: [llength $burst_buffers] burst-buffer macros, 6 expected"
}
set burst_master [[lindex $burst_buffers 0] getMaster]
set burst_width  [expr {[$burst_master getWidth] / double($dbu)}]
set burst_height [expr {[$burst_master getHeight] / double($dbu)}]

set burst_channel [snap_down [expr {($core_width - 6 * $burst_width) / 4.0 - $site_width}] $site_width]
set burst_y [snap_down [expr {$core_top - $north_band - $burst_height}] $y_grid]
set burst_end [place_pairs $burst_buffers $core_left $burst_y $burst_channel]
puts [format "macro_place: burst-buffer channel %.3f um, east gap %.3f um, y %.3f um" \
          $burst_channel [expr {$core_right - $burst_end}] $burst_y]

# ------------------------------------------------------------------------------
# Fix in place
# ------------------------------------------------------------------------------

foreach inst [concat $line_buffers $burst_buffers] {
    $inst setPlacementStatus FIRM
}
