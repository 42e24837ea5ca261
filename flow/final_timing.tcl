# ==============================================================================
# final_timing.tcl
# Extracted timing per corner and clock
# ==============================================================================

# The stock report reads the SPEF once for both corners, which leaves the fast
# corner's hold a few ps off. Each corner reads it here.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

set report [open $::env(REPORTS_DIR)/6_timing.rpt w]
puts $report [format "%-10s %-6s %10s %10s %8s %10s %10s %8s" clock corner setup_wns setup_tns failing hold_wns hold_tns failing]
foreach clock {clk_core clk_pix clk_ring} {
    foreach corner {slow fast} {
        set row [list $clock $corner]
        foreach delay {max min} {
            set paths [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner \
                           -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
            set worst [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner -group_path_count 1]
            if {[llength $worst] == 0} {
                error "final_timing: no $delay path of $clock at $corner"
            }
            set total 0.0
            foreach path $paths {
                set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
            }
            lappend row [sta::time_sta_ui [[lindex $worst 0] slack]] $total [llength $paths]
        }
        puts $report [format "%-10s %-6s %10.1f %10.1f %8d %10.1f %10.1f %8d" {*}$row]
    }
}
close $report

foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format end \
        >> $::env(REPORTS_DIR)/6_timing.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format end \
        >> $::env(REPORTS_DIR)/6_timing.rpt
}
