# ==============================================================================
# config.mk
# Flow settings of release 1.5
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../base1300/config.mk

# The ECO's repair reached the 20 ps reserve by its estimate, and the routes
# it redrew left two blender endpoints 0.6 ps short of it, which the leakage
# recovery refuses. The ECO therefore aims 2 ps above the reserve.
export ECO_SETUP_MARGIN = 22

# The recovery holds timing but not slew, and its LVT to RVT swap of an
# inverter that drives five burst-buffer macros left 344 ps at SS, over the
# 320 ps limit. A swap that leaves an output slew above 300 ps is undone,
# which keeps 20 ps for the extraction that sign-off reads.
export RECOVER_SLEW_PS = 300
