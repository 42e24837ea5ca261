# ==============================================================================
# place_report.tcl
# Placed timing at SS, per clock
# ==============================================================================

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(FLOW_RESULTS)/3_place.odb
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT)
set channel [open $report.new w]

# ------------------------------------------------------------------------------
# Summary per clock
# ------------------------------------------------------------------------------

puts $channel [format "%-10s %10s %12s %10s %8s" clock "period_ps" "wns_ps" "tns_ps" failing]
foreach clock {clk_core clk_pix clk_ring} {
    set period [get_property [get_clocks $clock] period]
    set worst_path [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    if {[llength $worst_path] == 0} {
        error "place_report: no path in group $clock"
    }
    set worst [sta::time_sta_ui [[lindex $worst_path 0] slack]]
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $clock -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
        set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
        incr failing
    }
    puts $channel [format "%-10s %10.1f %12.1f %10.1f %8d" $clock $period $worst $total $failing]
}
puts $channel ""

# ------------------------------------------------------------------------------
# Worst paths per clock
# ------------------------------------------------------------------------------

close $channel
foreach clock {clk_core clk_pix clk_ring} {
    report_checks -path_group $clock -path_delay max -group_path_count 5 \
        -format end >> $report.new
    report_checks -path_group $clock -path_delay max -group_path_count 1 \
        -fields {capacitance slew fanout} -digits 1 >> $report.new
}

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------

# A trial global route on the placed cells judges the channels
# (the router writes no list when nothing is congested).
source $::env(FASTROUTE_TCL)
file delete $report.congestion
global_route -allow_congestion -congestion_report_file $report.congestion
set overflows 0
if {[file exists $report.congestion]} {
    set channel [open $report.congestion]
    set overflows [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
set channel [open $report.new a]
puts $channel "\nGlobal route on the placed cells: $overflows congested gcell edges,\
    listed in [file tail $report].congestion"
close $channel

file rename -force $report.new $report
