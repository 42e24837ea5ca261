# ==============================================================================
# bad.sdc
# Constraints of the bad layout, times in ps
# ==============================================================================

create_clock -name clk_core -period 851.0 [get_ports clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Far below any slew that a buffer gives
set_max_transition -clock_path 5.0 [get_clocks clk_core]
