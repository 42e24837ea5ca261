# ==============================================================================
# outline.tcl
# Die and core outline, aspect and utilization
# ==============================================================================

set aspect_limit 1.25

source [file join [file dirname [info script]] read_layout.tcl]

proc box_um {box} {
    global dbu
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                 [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0} {
    error "$::env(CHECK_DEF) has no rows, so it has no core"
}

set die_width   [expr {[$die dx] / double($dbu)}]
set die_height  [expr {[$die dy] / double($dbu)}]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_area   [expr {$core_width * $core_height}]

puts [format "%-6s %10s %10s %10s %10s %10s %10s" outline x0_um y0_um x1_um y1_um width_um height_um]
puts [format "%-6s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f" die {*}[box_um $die] $die_width $die_height]
puts [format "%-6s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f" core {*}[box_um $core] $core_width $core_height]

set failures {}

# ------------------------------------------------------------------------------
# Aspect
# ------------------------------------------------------------------------------

set aspect [expr {$die_width / $die_height}]
if {$aspect > $aspect_limit} {
    lappend failures [format "aspect %.3f over %.2f" $aspect $aspect_limit]
}
if {$die_width <= $die_height} {
    lappend failures "the die is not wider than tall"
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Taps count with the cells, fill and decap do not.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area_um2 $master]}]
    } elseif {[is_logic_cell $master] || [$master getType] eq "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + [master_area_um2 $master]}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area $core_area $utilization]

# ------------------------------------------------------------------------------
# Frozen outline
# ------------------------------------------------------------------------------

set frozen_file $::env(OUTLINE_FROZEN)
if {[file exists $frozen_file]} {
    set channel [open $frozen_file]
    set frozen [dict create]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] != 5 || [lindex $words 0] ni {die core} || [dict exists $frozen [lindex $words 0]]} {
            error "$frozen_file:$number: cannot read '$line'"
        }
        foreach value [lrange $words 1 end] {
            if {![string is double -strict $value]} {
                error "$frozen_file:$number: cannot read '$line'"
            }
        }
        dict set frozen [lindex $words 0] [lrange $words 1 end]
    }
    close $channel
    foreach key {die core} {
        if {![dict exists $frozen $key]} {
            error "$frozen_file has no $key line"
        }
    }

    # Compared in database units, so that a rounding in the file cannot hide a step.
    foreach key {die core} box [list $die $core] {
        set expected [lmap value [dict get $frozen $key] {expr {round($value * $dbu)}}]
        set actual   [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$expected ne $actual} {
            lappend failures [format "%s is %s um, frozen at %s um" $key \
                [join [lmap value [box_um $box] {format %.3f $value}] " "] [join [dict get $frozen $key] " "]]
        }
    }
    set frozen_note "against the frozen outline"
} else {
    set frozen_note "no frozen outline yet"
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

foreach failure $failures {
    puts "FAIL $failure"
}
set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
puts [format "outline: die %.3f x %.3f um, aspect %.3f (limit %.2f), utilization %.1f%%, %s %s" \
    $die_width $die_height $aspect $aspect_limit $utilization $frozen_note $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
