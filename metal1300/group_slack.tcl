# ==============================================================================
# group_slack.tcl
# Worst slack of each path group at one corner
# ==============================================================================

source [file join [file dirname [info script]] .. flow checks read_timing.tcl]

if {$corner eq "slow"} {
    set delay max
    set check setup
} else {
    set delay min
    set check hold
}

set groups [lsearch -all -inline -not [lsort [sta::path_group_names]] unconstrained]
if {[llength $groups] == 0} {
    error "the constraints make no path group"
}

set report [open $::env(GROUP_SLACK_REPORT) w]
foreach group $groups {
    set path [lindex [find_timing_paths -path_group $group -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
        puts $report [format "%-16s %-6s %-6s %9s" $group $corner $check -]
        continue
    }
    puts $report [format "%-16s %-6s %-6s %9.1f  %s" $group $corner $check [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
close $report
puts "group_slack: [llength $groups] groups at $corner"
