# ==============================================================================
# timing_paths.tcl
# Worst paths and scheduled-group paths at one corner
# ==============================================================================

source [file join [file dirname [info script]] read_timing.tcl]

set mode   $::env(CHECK_MODE)
set output [open $::env(PATHS_REPORT) w]

# ------------------------------------------------------------------------------
# Path summary
# ------------------------------------------------------------------------------

# Path ends are read from report_checks, since the startpoint property of a
# path end stops this timer with an assertion on these paths.
proc paths_of {args} {
    with_output_to_variable text [list report_checks {*}$args -format full -digits 2]
    set paths {}
    set path {}
    foreach line [split $text "\n"] {
        if {[regexp {^Startpoint: (\S+)} $line -> name]} {
            set path [dict create start $name launch "-" capture "-"]
        } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
            dict set path end $name
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> delay]} {
            dict set path [expr {[dict get $path launch] eq "-" ? "launch" : "capture"}] $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
            dict set path slack $slack
            lappend paths $path
        }
    }
    return $paths
}

# The instance of a path's start or end, and its clock pin
proc clock_pin_of {name} {
    set cell [get_cells -quiet $name]
    if {[llength $cell] == 0} {
        set cell [get_cells -quiet [string range $name 0 [expr {[string last / $name] - 1}]]]
    }
    if {[llength $cell] == 0} {
        return ""
    }
    foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $candidate is_register_clock]} {
            return $candidate
        }
    }
    return ""
}

proc path_table {title paths} {
    puts $::output $title
    puts $::output [format "%8s  %8s  %8s  %s" slack_ps launch capture "startpoint -> endpoint"]
    if {[llength $paths] == 0} {
        error "timing_paths: no path for '$title'"
    }
    foreach path $paths {
        puts $::output [format "%8.1f  %8s  %8s  %s -> %s" [dict get $path slack] [dict get $path launch] \
            [dict get $path capture] [dict get $path start] [dict get $path end]]
    }
    puts $::output ""
}

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

if {$corner eq "slow"} {
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
        set paths [paths_of -path_delay max -path_group $clock -group_path_count 5 -endpoint_path_count 1]
        path_table "Setup, $mode mode, $corner corner, captured by $clock" $paths
    }
} else {
    set paths [lsort -real -index 0 [lmap path [paths_of -path_delay min -group_path_count 5 -endpoint_path_count 1] {
        list [dict get $path slack] $path
    }]]
    path_table "Hold, $mode mode, $corner corner, five worst endpoints" [lmap row [lrange $paths 0 4] {lindex $row 1}]
}

# ------------------------------------------------------------------------------
# Scheduled groups
# ------------------------------------------------------------------------------

# Without its offset a group's macros would be clocked at the mean arrival of
# the unscheduled sinks. The slack without the offset moves by the gap between
# that mean and the macro's own arrival: later capture costs hold into the
# macro and gives setup into it; later launch does the opposite on the paths
# out of it.
if {$mode eq "func"} {
    set free {}
    foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![string match fakeram* [get_property $cell ref_name]]} {
            lappend free [clock_arrival $pin]
        }
    }
    set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
    puts $output [format "Mean clk_core arrival of the unscheduled sinks at %s: %.1f ps" $corner $free_mean]
    puts $output ""

    set groups {
        line_buffers  fakeram_256x128
        burst_buffers fakeram7_64x256
    }
    set delay  [expr {$corner eq "slow" ? "max" : "min"}]
    set check  [expr {$corner eq "slow" ? "Setup" : "Hold"}]

    foreach {group master} $groups {
        set macros [get_cells -hierarchical * -filter "ref_name == $master"]
        set inputs {}
        foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
            if {![get_property $pin is_register_clock]} {
                lappend inputs $pin
            }
        }
        set data [get_pins -of_objects $macros -filter "name =~ wd_in*"]
        foreach {direction selector} [list into [list -to $inputs] into_write_data [list -to $data] \
                                          out_of [list -from $macros]] {
            set paths [paths_of -path_delay $delay {*}$selector -group_path_count 5 -endpoint_path_count 1]
            if {[llength $paths] == 0} {
                error "timing_paths: no path $direction $group"
            }
            set label [dict get {into "into" into_write_data "into the write data of" out_of "out of"} $direction]
            puts $output "$check, paths $label the $group, with and without the offset"
            puts $output [format "%8s  %8s  %8s  %8s  %s" slack_ps macro_ps gap_ps without "startpoint -> endpoint"]
            foreach path $paths {
                set into    [string match into* $direction]
                set macro_pin [clock_pin_of [dict get $path [expr {$into ? "end" : "start"}]]]
                if {$macro_pin eq ""} {
                    error "timing_paths: no clock pin at [dict get $path start] -> [dict get $path end]"
                }
                set arrival [clock_arrival $macro_pin]
                set gap     [expr {$free_mean - $arrival}]
                set slack   [dict get $path slack]
                set sign    [expr {$into == ($delay eq "max") ? 1 : -1}]
                set without [expr {$slack + $sign * $gap}]
                puts $output [format "%8.1f  %8.1f  %8.1f  %8.1f  %s -> %s" $slack $arrival $gap $without \
                    [dict get $path start] [dict get $path end]]
            }
            puts $output ""
        }
    }
}

close $output
puts "timing_paths: $mode $corner written to $::env(PATHS_REPORT)"
