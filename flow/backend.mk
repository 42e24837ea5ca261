# ==============================================================================
# backend.mk
# Clock tree, routing and final report settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export PRE_CTS_TCL             = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL            = $(FLOW_SCRIPTS)/cts_post.tcl
export SKEW_SCHEDULE           = $(FLOW_SCRIPTS)/skew_schedule.tcl

# Low-Vt buffers keep the register trees within 380 ps at SS. Without a skew
# limit the tree builder spends skew on timing.
export CTS_ARGS                = -root_buf BUFx24_ASAP7_75t_L -max_skew 40 \
                                 -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Repair waits for the schedule and the constraints on the built tree.
export SKIP_CTS_REPAIR_TIMING  = 1
export HOLD_SLACK_MARGIN       = 5

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_SCRIPTS)/global_route_setup.tcl

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Hold is padded to 10 ps at FF in the flow's extraction, which the sign-off
# extraction reads up to 4 ps shorter on the scan inputs, so the block keeps
# 5 ps for flat timing at the chip top.
export ECO_SETUP_MARGIN        = 0
export ECO_HOLD_MARGIN         = 10

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL    = $(FLOW_SCRIPTS)/final_setup.tcl
export POST_FINAL_REPORT_TCL   = $(FLOW_SCRIPTS)/final_timing.tcl
