# ==============================================================================
# spare_paths.tcl
# Worst paths through each spare that the change uses
# ==============================================================================

source [file join [file dirname [info script]] .. flow checks read_timing.tcl]

set spares {}
set list_file [open $::env(METAL_SPARE_REPORT)]
gets $list_file
while {[gets $list_file line] >= 0} {
    lappend spares [lindex $line 0]
}
close $list_file
if {[llength $spares] == 0} {
    error "$::env(METAL_SPARE_REPORT) lists no spare"
}

if {$corner eq "slow"} {
    set delay max
    set check setup
} else {
    set delay min
    set check hold
}

set report [open $::env(SPARE_PATHS_REPORT) w]
puts $report [format "%-18s %-6s %-6s %9s  %s" spare corner check slack_ps "startpoint -> endpoint"]
foreach spare $spares {
    set pin [get_pins -quiet $spare/Y]
    if {[llength $pin] != 1} {
        error "$spare has no output pin Y"
    }
    set path [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
    if {[llength $path] == 0} {
        error "no path through $spare/Y"
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    puts $report [format "%-18s %-6s %-6s %9.1f  %s -> %s" $spare $corner $check $slack $start $end]
}
close $report
puts "spare_paths: [llength $spares] spares at $corner"
