# ==============================================================================
# cts_hold_spares.tcl
# Spare flops held once the tree stands
# ==============================================================================

foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

source $::env(FLOW_POST_CTS_TCL)
