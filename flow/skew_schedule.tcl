# ==============================================================================
# skew_schedule.tcl
# Scheduled clock offsets, one row per group
# ==============================================================================

# Offsets are in ps against the mean arrival of the clock's unscheduled flops.
# A buffered offset shrinks at the fast corner, so each corner has its own.
# Members are the instances whose master (or name) matches the pattern.

# The burst buffers sit near the clk_core pin, so their branch reaches its
# offset with small regular-Vt cells, which speed up more from SS to FF than
# the register trees, whose delay is largely wire and large low-Vt buffers.
# Their FF offset is therefore larger than 0.6 times the SS one. An earlier
# macro clock at FF only widens the macros' input hold margin, since their
# 196 ps clock-to-output covers hold on the paths out.

# The read paths out of both groups keep over 200 ps of setup at SS without
# an offset on the routed layout, so neither group is kept for them.

# group          clock     members                    slow    fast   reason
set skew_schedule {
    {line_buffers   clk_core  {master fakeram_256x128}   -60.0  -36.0
        "The macro's 50 ps input hold on the write word and address at FF"}
    {burst_buffers  clk_core  {master fakeram7_64x256}   -60.0  -47.0
        "The macro's 50 ps input hold after the R fan-out and on the read pointer at FF"}
}
