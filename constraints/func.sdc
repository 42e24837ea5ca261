# ==============================================================================
# func.sdc
# Functional mode constraints, times in ps
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# clk_core period in ps, from which its setup uncertainty, the crossing and
# reset bounds of one core period, the Gray pointer bound and the core scan
# port budget follow. The 1.3 GHz grade's constraints are this file with this
# one line changed (specification, section 13).
set clk_core_period 851.0

# Setup uncertainty is 3% of the period, to 0.1 ps. The Gray pointer bound is
# 80% of the core period, rounded down to a whole ps.
set clk_core_uncertainty [expr {round(0.3 * $clk_core_period) / 10.0}]
set clk_core_pointer_bound [expr {floor(0.8 * $clk_core_period)}]

create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
create_clock -name clk_pix  -period 1683.5 [get_ports clk_pix]
create_clock -name clk_ring -period 5000.0 [get_ports clk_ring]

set_clock_uncertainty -setup $clk_core_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup  50.5 [get_clocks clk_pix]
set_clock_uncertainty -setup 150.0 [get_clocks clk_ring]
set_clock_uncertainty -hold    8.0 [get_clocks {clk_core clk_pix clk_ring}]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_en is held low in functional mode, so the clock gates follow their
# enables and every scan flop loads D.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Port environment and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they take twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set pix_arrival  [at_mean_arrival clk_pix]
set ring_arrival [at_mean_arrival clk_ring]

# ------------------------------------------------------------------------------
# clk_core: AXI4 read manager
# ------------------------------------------------------------------------------

set axi_inputs  [get_ports m_axi_* -filter "direction == input"]
set axi_outputs [get_ports m_axi_* -filter "direction == output"]

set_input_delay  {*}$core_arrival -max 400.0 $axi_inputs
set_input_delay  {*}$core_arrival -min   0.0 $axi_inputs
set_output_delay {*}$core_arrival -max 380.0 $axi_outputs
set_output_delay {*}$core_arrival -min   0.0 $axi_outputs

# ------------------------------------------------------------------------------
# clk_pix: pixel bus
# ------------------------------------------------------------------------------

set pixel_outputs [get_ports pix_*]

set_output_delay {*}$pix_arrival -max 750.0 $pixel_outputs
set_output_delay {*}$pix_arrival -min   0.0 $pixel_outputs

# ------------------------------------------------------------------------------
# clk_ring: configuration ring
# ------------------------------------------------------------------------------

set ring_inputs  [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]

set_input_delay  {*}$ring_arrival -max 2500.0 $ring_inputs
set_input_delay  {*}$ring_arrival -min    0.0 $ring_inputs
set_output_delay {*}$ring_arrival -max 2500.0 $ring_outputs
set_output_delay {*}$ring_arrival -min    0.0 $ring_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Scan chain domains by scan_in and scan_out index
if {[info exists ::env(SCAN_CHAIN_DOMAINS)]} {
    set chain_domains $::env(SCAN_CHAIN_DOMAINS)
} else {
    set chain_domains {
        core core core core core core core core core core core core core core
        pix
        ring
    }
}

# The chains carry no data in this mode, but their SI pins and last flops are
# still timed. Each port gets half the period of its chain's domain.
set scan_budget [dict create core [expr {$clk_core_period / 2.0}] pix 841.75 ring 2500.0]

if {[llength $chain_domains] != [llength [get_ports scan_in*]]} {
    error "func.sdc: [llength $chain_domains] chain domains for [llength [get_ports scan_in*]] scan_in ports"
}

set chain 0
foreach domain $chain_domains {
    set arrival [set ${domain}_arrival]
    set budget  [dict get $scan_budget $domain]
    set_input_delay  {*}$arrival -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$arrival -min 0.0     [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$arrival -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$arrival -min 0.0     [get_ports "scan_out\[$chain\]"]
    incr chain
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_core_n is asynchronous and enters a two-flop reset_sync on clk_core. One
# clk_core period keeps the net short.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $clk_core_period
# rst_core_n has no clock, so a hold check has no meaning.
set_false_path -hold -from [get_ports rst_core_n]

# rst_pix_n is asynchronous and enters a two-flop reset_sync on clk_pix. One
# clk_pix period keeps the net short.
set_max_delay -ignore_clock_latency -from [get_ports rst_pix_n] 1683.5
# rst_pix_n has no clock, so a hold check has no meaning.
set_false_path -hold -from [get_ports rst_pix_n]

# rst_ring_n is asynchronous and enters a two-flop reset_sync on clk_ring. One
# clk_ring period keeps the net short.
set_max_delay -ignore_clock_latency -from [get_ports rst_ring_n] 5000.0
# rst_ring_n has no clock, so a hold check has no meaning.
set_false_path -hold -from [get_ports rst_ring_n]

# ------------------------------------------------------------------------------
# Crossings: clk_core and clk_pix
# ------------------------------------------------------------------------------

# FIFO entries, read only while the write pointer shows them, and the core
# reset state into a sync_cell. One clk_core period, the shorter of the two,
# keeps each word coherent.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pix] $clk_core_period
# The Gray write pointer can step every clk_core cycle. 80% of that period
# (680 ps at 851 ps), keeps every bit within one write cycle of the others
# after launch skew.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells u_pixel_fifo.u_write_pointer_sync.stage1*] $clk_core_pointer_bound
# Asynchronous clocks have no hold relation. Each capture is a synchronizer
# first stage or a word held stable behind one.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pix]

# Frame toggle and pixel reset state into sync_cells, and frame parity and
# pixel shadow held behind the toggle. One clk_core period keeps each word
# coherent.
set_max_delay -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_core] $clk_core_period
# The Gray read pointer takes the same bound as the write pointer, well
# inside one clk_pix cycle, so that its bits never disagree by more than one
# step.
set_max_delay -ignore_clock_latency -from [get_clocks clk_pix] -to [get_cells u_pixel_fifo.u_read_pointer_sync.stage1*] $clk_core_pointer_bound
# Asynchronous clocks have no hold relation. Each capture is a synchronizer
# first stage or a word held stable behind one.
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_core]

# ------------------------------------------------------------------------------
# Crossings: clk_core and clk_ring
# ------------------------------------------------------------------------------

# Read error level, counters toggle and core reset state into sync_cells, and
# counter words held until the next frame. One clk_core period keeps each word
# coherent.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring] $clk_core_period
# Asynchronous clocks have no hold relation. Each capture is a synchronizer
# first stage or a word held stable behind one.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Read error clear toggle and ring reset state into sync_cells. One clk_core
# period bounds them.
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core] $clk_core_period
# Asynchronous clocks have no hold relation. Each capture is a synchronizer
# first stage.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# ------------------------------------------------------------------------------
# Crossings: clk_pix and clk_ring
# ------------------------------------------------------------------------------

# Loaded generation, underflow level and pixel reset state into sync_cells.
# One clk_pix period bounds them.
set_max_delay -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_ring] 1683.5
# Asynchronous clocks have no hold relation. Each capture is a synchronizer
# first stage.
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_ring]

# Commit generation, underflow clear toggle and ring reset state into
# sync_cells, and the committed set held while the commit is pending. One
# clk_pix period keeps each word coherent.
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_pix] 1683.5
# Asynchronous clocks have no hold relation. Each capture is a synchronizer
# first stage or a word held stable behind one.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_pix]
