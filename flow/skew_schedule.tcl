# ==============================================================================
# skew_schedule.tcl
# Scheduled clock offsets, one row per group
# ==============================================================================

# Offsets are in ps against the mean arrival of the clock's unscheduled flops.
# A buffered offset shrinks at the fast corner, so each corner has its own.
# Members are the instances whose master (or name) matches the pattern.

# group          clock     members                    slow    fast   reason
set skew_schedule {
    {line_buffers   clk_core  {master fakeram_256x128}   -60.0  -36.0
        "Read path through the bank mux into tap selection, and the macro's 50 ps input hold"}
    {burst_buffers  clk_core  {master fakeram7_64x256}   -60.0  -36.0
        "The macro's 50 ps input hold after the R fan-out, and the read path into the unpackers"}
}
