# ==============================================================================
# read_timing.tcl
# One corner's Liberty, the layout, constraints and parasitics
# ==============================================================================

foreach name {CHECK_LIBS CHECK_SDC CHECK_CORNER} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
}
foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_SDC)] {
    if {![file readable $file]} {
        error "$file is missing"
    }
}

set corner $::env(CHECK_CORNER)

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}

source [file join [file dirname [info script]] read_layout.tcl]

# The constraints take their port budgets from the built tree.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Read after the constraints, since a load set later is timed wrongly until
# the parasitics are read again.
set spef [string trim $::env(CHECK_SPEF)]
if {$spef ne ""} {
    if {![file readable $spef]} {
        error "$spef is missing"
    }
    read_spef $spef
    set parasitics "extracted parasitics"
} else {
    source $::env(CHECK_RC)
    estimate_parasitics -placement
    set parasitics "estimated parasitics"
}

# ------------------------------------------------------------------------------
# Clock arrival at a pin
# ------------------------------------------------------------------------------

# Late arrival of the source's rising edge. A pin behind an odd number of
# inverters sees that edge as a fall, and its rise comes half a period later,
# so the smaller of the two is the one that belongs to the rising edge.
proc clock_arrival {pin} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall] ||
        abs($rise) > 1e6 || abs($fall) > 1e6} {
        error "[get_full_name $pin] has no clock arrival ($rise, $fall)"
    }
    return [expr {min($rise, $fall)}]
}
