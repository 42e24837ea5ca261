# ==============================================================================
# top_scan.sdc
# Block boundary in scan shift, for the chip top
# ==============================================================================

# Times are in ps. The built view defines block_arrival_ss and
# block_arrival_ff ahead of this text, measured in functional mode at the
# register that the block's constraints count each budget from. Shift uses
# the same clock trees, since scan_en only selects the enable of each clock
# gate.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# One tester source drives all three clock ports at 100 MHz.
create_clock -name scan_clk_core -period 10000.0 [get_ports clk_core]
create_clock -name scan_clk_pix  -period 10000.0 [get_ports clk_pix]
create_clock -name scan_clk_ring -period 10000.0 [get_ports clk_ring]

set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold    8.0 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_en is held high in shift, so every scan flop loads SI.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Budgets at the clock ports
# ------------------------------------------------------------------------------

# Seen from the block's clock port, an input budget grows by the arrival at
# the reference register and an output budget shrinks by it. The late arrival
# applies where the block launches and the early one where it captures.
proc block_input_delay {clock tree budget_max budget_min ports} {
    set_input_delay  -clock $clock -max [expr {$budget_max + $::block_arrival_ss($tree,late)}] $ports
    set_input_delay  -clock $clock -min [expr {$budget_min + $::block_arrival_ff($tree,early)}] $ports
}

proc block_output_delay {clock tree budget_max budget_min ports} {
    set_output_delay -clock $clock -max [expr {$budget_max - $::block_arrival_ss($tree,early)}] $ports
    set_output_delay -clock $clock -min [expr {$budget_min - $::block_arrival_ff($tree,late)}] $ports
}

set tester_budget 2000.0

# ------------------------------------------------------------------------------
# scan_clk_core: AXI4 read manager, reset and scan enable
# ------------------------------------------------------------------------------

block_input_delay  scan_clk_core clk_core $tester_budget 0.0 \
    [concat [get_ports m_axi_* -filter "direction == input"] [get_ports {rst_core_n scan_en}]]
block_output_delay scan_clk_core clk_core $tester_budget 0.0 \
    [get_ports m_axi_* -filter "direction == output"]

# ------------------------------------------------------------------------------
# scan_clk_pix: pixel bus and reset
# ------------------------------------------------------------------------------

block_input_delay  scan_clk_pix clk_pix $tester_budget 0.0 [get_ports rst_pix_n]
block_output_delay scan_clk_pix clk_pix $tester_budget 0.0 [get_ports pix_*]

# ------------------------------------------------------------------------------
# scan_clk_ring: configuration ring and reset
# ------------------------------------------------------------------------------

block_input_delay  scan_clk_ring clk_ring $tester_budget 0.0 \
    [concat [get_ports ring_in_*] [get_ports rst_ring_n]]
block_output_delay scan_clk_ring clk_ring $tester_budget 0.0 [get_ports ring_out_*]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Chains 0 to 13 are on clk_core, chain 14 on clk_pix and chain 15 on
# clk_ring.
set chain_trees {
    clk_core clk_core clk_core clk_core clk_core clk_core clk_core
    clk_core clk_core clk_core clk_core clk_core clk_core clk_core
    clk_pix
    clk_ring
}

set chain 0
foreach tree $chain_trees {
    block_input_delay  scan_$tree $tree $tester_budget 0.0 [get_ports "scan_in\[$chain\]"]
    block_output_delay scan_$tree $tree $tester_budget 0.0 [get_ports "scan_out\[$chain\]"]
    incr chain
}

# ------------------------------------------------------------------------------
# Paths between scan clocks
# ------------------------------------------------------------------------------

# A path between two scan clocks is a functional crossing that shift never
# captures, so hold between them is not checked. Each keeps its 10 ns setup
# check as a bound.
foreach launch {scan_clk_core scan_clk_pix scan_clk_ring} {
    foreach capture {scan_clk_core scan_clk_pix scan_clk_ring} {
        if {$launch ne $capture} {
            set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
        }
    }
}
