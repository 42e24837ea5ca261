# ==============================================================================
# config.mk
# Layout flow settings for the grade's tape-out base
# ==============================================================================

BASE_SCRIPTS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# The 1.3 GHz grade's settings, with spare-cell islands before the clock tree
include $(BASE_SCRIPTS)/../grade1300/config.mk

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# A 24 um grid leaves every row point within 24 um of an island centre, and
# an island spreads over 2 to 8 um, inside the 30 um reach of the plan.
export SPARE_PITCH             = 24
export SPARE_PLAN_REACH        = 26
export SPARE_TIE_FANOUT        = 8
export SPARE_DENSE_UNITS       = u_ring_node u_frame_control u_qos_arbiter u_timing_generator
export SPARE_PLAN              = $(RESULTS_DIR)/4_spare_plan.tsv

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export FLOW_PRE_CTS_TCL        := $(PRE_CTS_TCL)
export FLOW_POST_CTS_TCL       := $(POST_CTS_TCL)
export PRE_CTS_TCL             = $(BASE_SCRIPTS)/cts_spares.tcl
export POST_CTS_TCL            = $(BASE_SCRIPTS)/cts_hold_spares.tcl

# ------------------------------------------------------------------------------
# Leakage recovery
# ------------------------------------------------------------------------------

# Setup reserve at SS for metal-only changes, 10 ps at sign-off. The flow's
# extraction read the burst-buffer write paths 6.2 ps better than sign-off
# after a first recovery to 10 ps (sign-off +4.4 ps), so the flow keeps 20.
# Paths into and out of the registers of the units that take register
# changes keep 45 ps in the LVT to RVT pass, the cost of a spare NAND2 at the
# islands' reach.
export RECOVER_RESERVE_PS      = 20
export RECOVER_UNIT_RESERVE_PS = 45
export RECOVER_UNITS           = $(SPARE_DENSE_UNITS)

# The routed ECO repairs setup to the same reserve, so that recovery starts
# from a layout that holds it.
export ECO_SETUP_MARGIN        = $(RECOVER_RESERVE_PS)
