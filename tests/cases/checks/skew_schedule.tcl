# ==============================================================================
# skew_schedule.tcl
# Schedule of the bad layout, one offset beyond the limit
# ==============================================================================

# group          clock     members                    slow    fast   reason
set skew_schedule {
    {line_buffers   clk_core  {master fakeram_256x128}   -60.0   -36.0
        "Early line buffer"}
    {burst_buffers  clk_core  {master fakeram7_64x256}   -60.0  -150.0
        "Early burst buffer"}
}
