# ==============================================================================
# scan_enable_tree.tcl
# Buffer tree on scan_en by location
# ==============================================================================

# scan_en reaches every scan flop and every clock gate's test enable. The
# stitch held it with dont_touch through the timing-driven placement, so the
# tree is built here on the placed flops, and kept with dont_touch.

set block [ord::get_db_block]
set leaf_fanout  24
set trunk_fanout 12
set buffer_cell  BUFx4_ASAP7_75t_R

proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Splits the pins into columns by x, then each column into groups by y.
proc cluster {iterms fanout} {
    set entries [lmap iterm $iterms {concat [list $iterm] [pin_location $iterm]}]
    set groups_needed [expr {int(ceil([llength $entries] / double($fanout)))}]
    set columns [expr {int(ceil(sqrt($groups_needed)))}]
    set by_x [lsort -real -index 1 $entries]
    set count [llength $by_x]
    set groups {}
    for {set column 0} {$column < $columns} {incr column} {
        set slice [lsort -real -index 2 \
            [lrange $by_x [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]]
        set parts [expr {int(ceil([llength $slice] / double($fanout)))}]
        for {set part 0} {$part < $parts} {incr part} {
            set group [lrange $slice [expr {$part * [llength $slice] / $parts}] \
                                     [expr {($part + 1) * [llength $slice] / $parts - 1}]]
            if {[llength $group]} {
                lappend groups $group
            }
        }
    }
    return $groups
}

set root [[$block findBTerm scan_en] getNet]
$root setDoNotTouch false
set tree_buffers {}
set level 0
set fanout $leaf_fanout
while {[llength [$root getITerms]] > $fanout} {
    set groups [cluster [$root getITerms] $fanout]
    foreach group $groups {
        set x 0.0
        set y 0.0
        set pins {}
        foreach entry $group {
            lassign $entry iterm pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
            lappend pins [sta::db_to_sta_pin $iterm]
        }
        set count [llength $group]
        set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
            -location [list [expr {$x / $count}] [expr {$y / $count}]] \
            -buffer_name scan_en_l${level}_buf -net_name scan_en_l${level}]
        lappend tree_buffers $buffer
    }
    puts "scan_enable_tree: level $level, [llength $groups] buffers"
    incr level
    set fanout $trunk_fanout
}

# Held only once complete, since the buffers of one level are the loads of the
# next.
set_dont_touch $tree_buffers
set_dont_touch [get_nets -of_objects [get_pins -of_objects $tree_buffers -filter "direction == output"]]
$root setDoNotTouch true
puts "scan_enable_tree: scan_en drives [llength [$root getITerms]] pins directly"
