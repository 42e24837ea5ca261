# ==============================================================================
# cts_repair.tcl
# Constraints on the built tree, setup and hold repair
# ==============================================================================

# Port budgets count from the tree's mean arrival from here on, so the
# constraints are read again once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------------------
# scan_en port
# ------------------------------------------------------------------------------

# The held scan_en tree hangs its top buffers on the port's net across the die,
# where the port's driving cell gave them 0.53 ns of slew once extracted. The
# port gets a buffer of its own, held with the tree.
set scan_port_net [[ord::get_db_block] findNet scan_en]
set port_box [[[ord::get_db_block] findBTerm scan_en] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set port_x [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}]
set port_y [expr {min(max(double([$port_box yMin]) / $dbu, double([$core yMin]) / $dbu + 1.0), double([$core yMax]) / $dbu - 1.0)}]

$scan_port_net setDoNotTouch false
set scan_port_buffer [insert_buffer -net scan_en -buffer_cell BUFx12f_ASAP7_75t_R \
    -location [list $port_x $port_y] -buffer_name scan_en_port -net_name scan_en_trunk]
set_dont_touch $scan_port_buffer
set_dont_touch [get_nets -of_objects [get_pins -of_objects $scan_port_buffer -filter "direction == output"]]
$scan_port_net setDoNotTouch true
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------------------

# Setup at SS and hold at both corners, FF binding
repair_timing_helper

set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
