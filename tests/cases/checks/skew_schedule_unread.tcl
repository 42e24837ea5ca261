# ==============================================================================
# skew_schedule_unread.tcl
# Schedule with a row that lacks its reason
# ==============================================================================

set skew_schedule {
    {line_buffers   clk_core  {master fakeram_256x128}   -60.0  -36.0}
}
