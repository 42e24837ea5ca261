# ==============================================================================
# cts_post.tcl
# Skew schedule branches, then repair on the built tree
# ==============================================================================

source [file join [file dirname [info script]] cts_schedule.tcl]
source [file join [file dirname [info script]] cts_repair.tcl]
