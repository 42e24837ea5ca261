# ==============================================================================
# config.mk
# Flow settings of release 1.5
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../base1300/config.mk

# The ECO's repair reached the 20 ps reserve by its estimate, and the routes
# it redrew left two blender endpoints 0.6 ps short of it, which the leakage
# recovery refuses. The ECO therefore aims 2 ps above the reserve.
export ECO_SETUP_MARGIN = 22
