# ==============================================================================
# clock_slew.tcl
# Slew at every clock-tree pin against the SDC limit
# ==============================================================================

set mode $::env(CHECK_MODE)

# ------------------------------------------------------------------------------
# Clock-path limits as the constraints set them
# ------------------------------------------------------------------------------

# Every call is recorded on its way to the timer, so the limits are read as
# the constraints wrote them, whatever variables they used.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        lappend ::clock_path_limits $args
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

source [file join [file dirname [info script]] read_timing.tcl]

set key "clock_slew_${mode}_$corner"

# Limit by clock name and transition
set limits [dict create]
foreach call $clock_path_limits {
    set words {}
    set edges {}
    foreach word $call {
        switch -- $word {
            -clock_path {}
            -rise { lappend edges rise }
            -fall { lappend edges fall }
            default {
                if {[string index $word 0] eq "-"} {
                    error "set_max_transition $call: option $word is not read here"
                }
                lappend words $word
            }
        }
    }
    if {[llength $words] != 2 || ![string is double -strict [lindex $words 0]]} {
        error "cannot read set_max_transition $call"
    }
    if {$edges eq ""} {
        set edges {rise fall}
    }
    lassign $words value objects
    foreach object $objects {
        set clock_list [get_clocks -quiet $object]
        if {$clock_list eq ""} {
            set clock_list [get_clocks -quiet [get_name $object]]
        }
        if {$clock_list eq ""} {
            error "set_max_transition $call: $object is not a clock"
        }
        foreach clock $clock_list {
            foreach edge $edges {
                dict set limits [get_name $clock] $edge $value
            }
        }
    }
}

if {[dict size $limits] == 0} {
    puts "$key: the constraints set no clock-path transition limit N/A"
    exit 0
}

# ------------------------------------------------------------------------------
# Clock-tree pins
# ------------------------------------------------------------------------------

# Walks from the clock's sources through buffers, gates and muxes, and stops
# at register clock pins.
proc clock_tree_pins {clock} {
    set seen [dict create]
    set pins {}
    global block

    # The timer gives no net for a port, so the database names it.
    set nets {}
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port ne "NULL"} {
            lappend nets [get_nets [[$port getNet] getName]]
        } else {
            lappend nets [get_nets -of_objects $source]
        }
    }

    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -quiet -of_objects $net] {
                set name [get_full_name $pin]
                if {[dict exists $seen $name] || ![sta::is_clock $pin]} {
                    continue
                }
                dict set seen $name 1
                lappend pins $pin
                if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} {
                    continue
                }
                foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                    if {[sta::is_clock $output]} {
                        lappend next {*}[get_nets -quiet -of_objects $output]
                    }
                }
            }
        }
        set nets $next
    }
    return $pins
}

# ------------------------------------------------------------------------------
# Slews
# ------------------------------------------------------------------------------

puts "Clock-tree slew in mode $mode at $corner, in ps, with $parasitics"
puts ""
puts [format "%-16s %7s %9s %9s  %s" clock pins limit_ps worst_ps "worst pin"]

set over {}
set pin_count 0
set worst_margin -1e9
foreach clock [lsort [dict keys $limits]] {
    set pins [clock_tree_pins [get_clocks $clock]]
    if {[llength $pins] == 0} {
        error "$clock reaches no pin"
    }
    incr pin_count [llength $pins]

    set worst -1.0
    set worst_pin ""
    foreach pin $pins {
        foreach edge [dict keys [dict get $limits $clock]] {
            set slew  [get_property $pin slew_max_$edge]
            set limit [dict get $limits $clock $edge]
            if {![string is double -strict $slew]} {
                error "[get_full_name $pin] has no $edge slew"
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            if {$slew - $limit > $worst_margin} {
                set worst_margin [expr {$slew - $limit}]
                set worst_line [format "%.1f ps at %s (%s, limit %s ps)" $slew [get_full_name $pin] $clock $limit]
            }
            if {$slew > $limit} {
                lappend over [format "%s %s %.1f ps over %s ps (%s)" [get_full_name $pin] $edge $slew $limit $clock]
            }
        }
    }
    set limit_text [join [lsort -unique [dict values [dict get $limits $clock]]] /]
    puts [format "%-16s %7d %9s %9.1f  %s" $clock [llength $pins] $limit_text $worst $worst_pin]
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

puts ""
foreach line [lrange $over 0 49] {
    puts "FAIL $line"
}
if {[llength $over] > 50} {
    puts "FAIL ... and [expr {[llength $over] - 50}] more"
}

set verdict [expr {[llength $over] == 0 ? "PASS" : "FAIL"}]
puts "$key: $pin_count clock-tree pins, [llength $over] pin transitions over the limit, worst $worst_line, $parasitics $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
