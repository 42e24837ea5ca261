# ==============================================================================
# slvt_slack.tcl
# Setup slack through each SLVT cell at SS
# ==============================================================================

source [file join [file dirname [info script]] .. flow checks read_timing.tcl]

# Worst setup slack at each SLVT cell's outputs, in bins
set bins {0 10 25 50 100 200}
set counts [dict create]
foreach bound [concat $bins inf] {
    dict set counts $bound 0
}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match *_SL [$master getName]] || ![is_logic_cell $master]} {
        continue
    }
    set worst inf
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "inf" || $slack < $worst)} {
            set worst $slack
        }
    }
    incr cells
    foreach bound [concat $bins inf] {
        if {$bound eq "inf" || ($worst ne "inf" && $worst < $bound)} {
            dict incr counts $bound
            break
        }
    }
}
if {$cells == 0} {
    error "slvt_slack: no SLVT cell in the layout"
}

set output [open $::env(SLVT_REPORT) w]
puts $output [format "%-22s %8s" "worst slack (ps)" cells]
set low "below"
foreach bound $bins {
    puts $output [format "%-22s %8d" "$low $bound" [dict get $counts $bound]]
    set low "$bound to"
}
puts $output [format "%-22s %8d" "[lindex $bins end] or more, or untimed" [dict get $counts inf]]
puts $output [format "%-22s %8d" total $cells]
close $output
puts "slvt_slack: written to $::env(SLVT_REPORT)"
