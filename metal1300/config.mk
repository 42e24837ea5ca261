# ==============================================================================
# config.mk
# Layout settings of the metal-only change
# ==============================================================================

METAL_SCRIPTS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

include $(METAL_SCRIPTS)/../base1300/config.mk

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------

# Each metal and via layer is a mask, so the new wires keep to the lower
# layers where the change's paths meet timing there.
export METAL_MIN_LAYER = M2
export METAL_MAX_LAYER = M5
