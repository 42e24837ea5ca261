# ==============================================================================
# config.mk
# Layout flow settings for orizaba_vmf
# ==============================================================================

FLOW_SCRIPTS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export PLATFORM                = asap7
export DESIGN_NAME             = orizaba_vmf
export DESIGN_NICKNAME         = orizaba_vmf

# The netlist and constraints are passed in by the make include.
export SYNTH_NETLIST_FILES    ?=
export SDC_FILE               ?=

# The first Vt gives the taps, fillers and ties. The netlist mixes both.
export ASAP7_USE_VT            = RVT LVT
export CORNER                  = WC

export ADDITIONAL_LEFS         = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                                 $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS         = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                                 $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Both corners are loaded so that repair sees setup at SS and hold at FF.
# The SRAM views are typical only and stand in for both corners.
export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform's list bars SDF*, which the scan swap needs sized later, so it
# is overridden here. DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline sized at the three-lane trial netlist, see the floorplan run record.
# Core 279.666 x 223.83 um (5,179 sites by 829 rows) inside a 2.16 um margin.
export DIE_AREA                = 0 0 283.986 228.15
export CORE_AREA               = 2.16 2.16 281.826 225.99

export PRE_FLOORPLAN_TCL       = $(FLOW_SCRIPTS)/floorplan_setup.tcl
export POST_FLOORPLAN_TCL      = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL     = $(FLOW_SCRIPTS)/macro_place.tcl
export POST_MACRO_PLACE_TCL    = $(FLOW_SCRIPTS)/pin_place.tcl
export PIN_ORDER_FILE          = $(FLOW_SCRIPTS)/pin_order.cfg

# Keep-out around every macro in um, to which the rows are cut
export MACRO_PLACE_HALO        = 2.16 2.16
export MACRO_ROWS_HALO_X       = 2.16
export MACRO_ROWS_HALO_Y       = 2.16

export TAPCELL_TCL             = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL                 = $(FLOW_SCRIPTS)/pdn.tcl

export IO_PLACER_H             = M4
export IO_PLACER_V             = M5

# ------------------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL   = $(FLOW_SCRIPTS)/scan_enable_tree.tcl

# Chains by domain, in the order of scan_in, shared with the constraints
export SCAN_CHAINS             = 16
export SCAN_CHAIN_DOMAINS      = core core core core core core core core core core core core core core pix ring
export RTL_DIR                 = $(abspath $(FLOW_SCRIPTS)/../rtl)

export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export PLACE_DENSITY           = 0.70
export SKIP_REPORT_METRICS     = 1

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# Signals stay on M1 to M7. M1 is left to the cell pins and rails.
export MIN_ROUTING_LAYER       = M2
export MIN_CLK_ROUTING_LAYER   = M4
export MAX_ROUTING_LAYER       = M7

# Clock tree, routing and final stages, keyed apart from the floorplan
include $(FLOW_SCRIPTS)/backend.mk
