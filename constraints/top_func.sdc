# ==============================================================================
# top_func.sdc
# Block boundary in functional mode, for the chip top
# ==============================================================================

# Times are in ps. The built view defines block_arrival_ss and
# block_arrival_ff ahead of this text. They hold the early and late clock
# arrival at the register that the block's own constraints count each budget
# from, on the routed database and with the block's port driver on the clock.
# Setup is judged at SS and hold at FF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# clk_core period in ps, from which its setup uncertainty, the core scan port
# budget and the core reset bound follow. The 1.3 GHz grade's boundary
# constraints are this file with this one line changed.
set clk_core_period 851.0

create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
create_clock -name clk_pix  -period 1683.5 [get_ports clk_pix]
create_clock -name clk_ring -period 5000.0 [get_ports clk_ring]

# Setup uncertainty is 3% of the period, to 0.1 ps.
set_clock_uncertainty -setup [expr {round(0.3 * $clk_core_period) / 10.0}] [get_clocks clk_core]
set_clock_uncertainty -setup  50.5 [get_clocks clk_pix]
set_clock_uncertainty -setup 150.0 [get_clocks clk_ring]
set_clock_uncertainty -hold    8.0 [get_clocks {clk_core clk_pix clk_ring}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_en is held low in functional mode. The timing model was written with
# the same case, so it has no arc from scan_en.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Budgets at the clock ports
# ------------------------------------------------------------------------------

# Seen from the block's clock port, an input budget grows by the arrival at
# the reference register and an output budget shrinks by it. The late arrival
# applies where the block launches and the early one where it captures.
proc block_input_delay {clock budget_max budget_min ports} {
    set_input_delay  -clock $clock -max [expr {$budget_max + $::block_arrival_ss($clock,late)}] $ports
    set_input_delay  -clock $clock -min [expr {$budget_min + $::block_arrival_ff($clock,early)}] $ports
}

proc block_output_delay {clock budget_max budget_min ports} {
    set_output_delay -clock $clock -max [expr {$budget_max - $::block_arrival_ss($clock,early)}] $ports
    set_output_delay -clock $clock -min [expr {$budget_min - $::block_arrival_ff($clock,late)}] $ports
}

# ------------------------------------------------------------------------------
# clk_core: AXI4 read manager
# ------------------------------------------------------------------------------

block_input_delay  clk_core 400.0 0.0 [get_ports m_axi_* -filter "direction == input"]
block_output_delay clk_core 380.0 0.0 [get_ports m_axi_* -filter "direction == output"]

# ------------------------------------------------------------------------------
# clk_pix: pixel bus
# ------------------------------------------------------------------------------

block_output_delay clk_pix 750.0 0.0 [get_ports pix_*]

# ------------------------------------------------------------------------------
# clk_ring: configuration ring
# ------------------------------------------------------------------------------

block_input_delay  clk_ring 2500.0 0.0 [get_ports ring_in_*]
block_output_delay clk_ring 2500.0 0.0 [get_ports ring_out_*]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Chains 0 to 13 are on clk_core, chain 14 on clk_pix and chain 15 on
# clk_ring. The chains carry no data in this mode, and each port gets half
# the period of its chain's clock.
set chain_clocks {
    clk_core clk_core clk_core clk_core clk_core clk_core clk_core
    clk_core clk_core clk_core clk_core clk_core clk_core clk_core
    clk_pix
    clk_ring
}
set scan_budget [dict create clk_core [expr {$clk_core_period / 2.0}] clk_pix 841.75 clk_ring 2500.0]

set chain 0
foreach clock $chain_clocks {
    set budget [dict get $scan_budget $clock]
    block_input_delay  $clock $budget 0.0 [get_ports "scan_in\[$chain\]"]
    block_output_delay $clock $budget 0.0 [get_ports "scan_out\[$chain\]"]
    incr chain
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Each reset is asynchronous and enters a two-flop synchronizer of its own
# clock. The block bounds the net from the port to the synchronizer by one
# period of that clock, with no clock latency. The timing model folds the
# synchronizer's clock arrival into its setup arc, which would add that
# arrival to the bound, so the bound is cut by the early arrival at the
# reference register.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] \
    [expr {$clk_core_period - $block_arrival_ss(clk_core,early)}]
set_max_delay -ignore_clock_latency -from [get_ports rst_pix_n] \
    [expr {1683.5 - $block_arrival_ss(clk_pix,early)}]
set_max_delay -ignore_clock_latency -from [get_ports rst_ring_n] \
    [expr {5000.0 - $block_arrival_ss(clk_ring,early)}]

# A reset without a clock has no hold relation to the synchronizer.
set_false_path -hold -from [get_ports {rst_core_n rst_pix_n rst_ring_n}]
