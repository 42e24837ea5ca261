# ==============================================================================
# cts_scan_hold.tcl
# Hold repair in scan shift on the built tree
# ==============================================================================

# The stock flow times the functional mode only, where the reset ports carry
# no hold check. In shift the tester drives them on the scan clocks, and the
# reset synchronizers' first stages need hold there too. This session reads
# the scan constraints alone, repairs hold and leaves the functional
# constraints of the stage as they are.
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(RESULTS_DIR)/4_cts.odb

set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_size_down -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1

write_db $::env(RESULTS_DIR)/4_cts.odb
