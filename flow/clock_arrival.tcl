# ==============================================================================
# clock_arrival.tcl
# Skew schedule rows and clock arrival per corner
# ==============================================================================

# The schedule file sets skew_schedule, a row per group:
# name, clock, members, slow offset, fast offset, reason.
proc read_skew_schedule {file} {
    uplevel #0 [list source $file]
    if {![info exists ::skew_schedule] || [llength $::skew_schedule] == 0} {
        error "$file sets no skew_schedule"
    }
    foreach row $::skew_schedule {
        if {[llength $row] != 6} {
            error "$file: cannot read row '$row'"
        }
    }
}

# Clock pins of the registers and macros of a clock that a group's query finds
proc schedule_member_pins {clock members} {
    lassign $members kind pattern
    set found {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {$kind eq "master"} {
            set subject [get_property $cell ref_name]
        } else {
            set subject [get_full_name $cell]
        }
        if {[string match $pattern $subject]} {
            lappend found $pin
        }
    }
    return $found
}

# Late arrival of the source's rising edge at a clock pin, at one corner
proc clock_pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    foreach line [split $text "\n"] {
        if {[regexp {^\(\S+ \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late]} {
            if {[string is double -strict $rise_late]} {
                return $rise_late
            }
            if {[string is double -strict $fall_late]} {
                return $fall_late
            }
        }
    }
    error "no clock arrival at [get_full_name $pin] at $corner"
}

# Mean late arrival over the clock's sinks outside the schedule
proc unscheduled_mean {clock corner scheduled} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[get_full_name $pin] in $scheduled} {
            continue
        }
        set total [expr {$total + [clock_pin_arrival $pin $corner]}]
        incr count
    }
    if {$count == 0} {
        error "$clock has no sink outside the schedule"
    }
    return [expr {$total / $count}]
}
