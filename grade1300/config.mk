# ==============================================================================
# config.mk
# Layout flow settings for the 1.3 GHz grade
# ==============================================================================

# Release 1.0's settings, with the changes below
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

GRADE_SCRIPTS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# SLVT is loaded for repair to swap into on failing cones. The netlist comes
# from synthesis in RVT and LVT only.
export ASAP7_USE_VT            = RVT LVT SLVT

# The scan stitch reads the patched RTL of release 1.1.
export RTL_DIR                ?= $(abspath $(GRADE_SCRIPTS)/../build/eco/src/rtl)
