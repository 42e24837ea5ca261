# ==============================================================================
# read_layout.tcl
# Reads the LEF views and a layout DEF
# ==============================================================================

foreach name {CHECK_LEFS CHECK_DEF} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
}

foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_DEF)] {
    if {![file readable $file]} {
        error "$file is missing"
    }
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {[llength [$block getInsts]] == 0} {
    error "$::env(CHECK_DEF) holds no instance"
}

# ------------------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------------------

# Fill, decap and tap cells carry no logic, and macros are counted apart.
proc is_logic_cell {master} {
    if {[$master isBlock]} {
        return 0
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        return 0
    }
    return [expr {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

proc master_area_um2 {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
