# ==============================================================================
# pdn.tcl
# Power grid from followpin rails to M9 block pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# M5 to M7 are shared with signals; M8 and M9 carry the current and hold the
# block pins. The pitches follow from the static drop. At 10.8 um of M5 and
# 21.6 um of M7 to M9 it reached 3.5% at the line buffers, mostly in the
# followpin rails between M5 straps and in the M6 runs between M7 straps. The
# denser straps cost 4.5% of the M5 and 6.7% of the M7 routing resources.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.80 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 10.80 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 10.80 -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Default via arrays break the V6 and V8 cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------------------

# The macros' supply pins are M4 rails across their full width. The core M5
# straps run over the macros and take them with V4 vias.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $sram_masters} {
        lappend sram_masters [$master getName]
    }
}

define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
    -halo [lrepeat 4 $::env(MACRO_ROWS_HALO_X)]
add_pdn_connect -grid sram -layers {M4 M5}
