# ==============================================================================
# config.mk
# Flow settings with a tall outline and a high top layer
# ==============================================================================

export DIE_AREA              = 0 0 100 120
export CORE_AREA             = 2.16 2.16 97.84 117.84
export MACRO_PLACE_HALO      = 2.16 2.16

export SCAN_CHAINS           = 16
export SCAN_CHAIN_DOMAINS    = core core core core core core core core core core core core core core pix ring

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M9
