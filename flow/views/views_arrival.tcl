# ==============================================================================
# views_arrival.tcl
# Reference register clock arrivals for the chip top
# ==============================================================================

set corner $::env(VIEW_CORNER)
set tag    $::env(VIEW_TAG)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# The block's own constraints, with their port driver on the clocks
set ::clock_tree_built 1
read_sdc $::env(VIEW_BLOCK_SDC)
read_spef $::env(VIEW_SPEF)

# ------------------------------------------------------------------------------
# Early and late arrival at each clock's reference register
# ------------------------------------------------------------------------------

set arrivals [open $::env(VIEW_ARRIVAL) w]
foreach clock {clk_core clk_pix clk_ring} {
    set pin [dict get [at_mean_arrival $clock] -reference_pin]
    set text [with_output_to_variable report [list report_arrival -digits 3 $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
        error "views_arrival: no rising $clock arrival at [get_full_name $pin]"
    }
    puts $arrivals [format "set block_arrival_%s(%s,early) %7.1f" $tag $clock $early]
    puts $arrivals [format "set block_arrival_%s(%s,late)  %7.1f" $tag $clock $late]
}
close $arrivals
