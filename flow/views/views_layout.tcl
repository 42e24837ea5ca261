# ==============================================================================
# views_layout.tcl
# Abstract, netlists and DEF of the routed block
# ==============================================================================

set work $::env(VIEW_OUT)

read_db $::env(VIEW_DB)

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $work/orizaba_vmf.lef

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# Fillers, decaps and taps have supply pins only, so they stand in the
# netlist with supplies and nowhere else.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $work/orizaba_vmf.v
write_verilog -include_pwr_gnd $work/orizaba_vmf.pg.v

# ------------------------------------------------------------------------------
# DEF for the GDS merge
# ------------------------------------------------------------------------------

write_def $::env(VIEW_DEF)
