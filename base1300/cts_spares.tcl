# ==============================================================================
# cts_spares.tcl
# Spare islands ahead of the scheduled-sink preparation
# ==============================================================================

source [file join [file dirname [info script]] spare_insert.tcl]
source $::env(FLOW_PRE_CTS_TCL)
