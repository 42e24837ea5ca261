# ==============================================================================
# unit_slack.tcl
# Setup slack at the registers that take changes
# ==============================================================================

source [file join [file dirname [info script]] .. flow checks read_timing.tcl]

# Worst setup slack at SS through each register's data input and output, in
# bins, for every unit whose registers a metal-only change is planned for
set bins {10 25 45 100}
set output [open $::env(UNIT_REPORT) w]
puts $output [format "%-20s %-5s %6s %6s %6s %6s %6s %8s %6s" unit pin "<10" "10-25" "25-45" "45-100" ">=100" untimed total]

foreach unit $::env(UNIT_PREFIXES) {
    foreach side {D QN} {
        set counts [lrepeat [expr {[llength $bins] + 2}] 0]
        set total 0
        foreach inst [$block getInsts] {
            if {![string match "${unit}.*" [$inst getName]] || ![[$inst getMaster] isSequential]} {
                continue
            }
            set pin [get_pins -quiet "[get_full_name [get_cells [$inst getName]]]/$side"]
            if {$pin eq ""} {
                continue
            }
            incr total
            set slack [get_property $pin slack_max]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                lset counts end [expr {[lindex $counts end] + 1}]
                continue
            }
            set index 0
            while {$index < [llength $bins] && $slack >= [lindex $bins $index]} {
                incr index
            }
            lset counts $index [expr {[lindex $counts $index] + 1}]
        }
        if {$total == 0} {
            error "unit_slack: no register of $unit with a $side pin"
        }
        puts $output [format "%-20s %-5s %6d %6d %6d %6d %6d %8d %6d" $unit $side {*}$counts $total]
    }
}
close $output
puts "unit_slack: written to $::env(UNIT_REPORT)"
