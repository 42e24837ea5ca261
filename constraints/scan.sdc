# ==============================================================================
# scan.sdc
# Scan shift mode constraints, times in ps
# ==============================================================================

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

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# One tester source drives all three clock ports, so the scan clocks are timed
# together. Only hold between them is left out, at the end of this file.
create_clock -name scan_clk_core -period 10000.0 [get_ports clk_core]
create_clock -name scan_clk_pix  -period 10000.0 [get_ports clk_pix]
create_clock -name scan_clk_ring -period 10000.0 [get_ports clk_ring]

set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold    8.0 [all_clocks]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_en is held high in shift, so the clock gates pass the clock through their
# test enable and every scan flop loads SI.
set_case_analysis 1 [get_ports scan_en]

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
set core_arrival [at_mean_arrival scan_clk_core]
set pix_arrival  [at_mean_arrival scan_clk_pix]
set ring_arrival [at_mean_arrival scan_clk_ring]

set tester_budget 2000.0

# ------------------------------------------------------------------------------
# scan_clk_core: AXI4 read manager, reset and scan enable
# ------------------------------------------------------------------------------

set core_inputs  [concat [get_ports m_axi_* -filter "direction == input"] [get_ports {rst_core_n scan_en}]]
set core_outputs [get_ports m_axi_* -filter "direction == output"]

set_input_delay  {*}$core_arrival -max $tester_budget $core_inputs
set_input_delay  {*}$core_arrival -min 0.0            $core_inputs
set_output_delay {*}$core_arrival -max $tester_budget $core_outputs
set_output_delay {*}$core_arrival -min 0.0            $core_outputs

# ------------------------------------------------------------------------------
# scan_clk_pix: pixel bus and reset
# ------------------------------------------------------------------------------

set pix_inputs  [get_ports rst_pix_n]
set pix_outputs [get_ports pix_*]

set_input_delay  {*}$pix_arrival -max $tester_budget $pix_inputs
set_input_delay  {*}$pix_arrival -min 0.0            $pix_inputs
set_output_delay {*}$pix_arrival -max $tester_budget $pix_outputs
set_output_delay {*}$pix_arrival -min 0.0            $pix_outputs

# ------------------------------------------------------------------------------
# scan_clk_ring: configuration ring and reset
# ------------------------------------------------------------------------------

set ring_inputs  [concat [get_ports ring_in_*] [get_ports rst_ring_n]]
set ring_outputs [get_ports ring_out_*]

set_input_delay  {*}$ring_arrival -max $tester_budget $ring_inputs
set_input_delay  {*}$ring_arrival -min 0.0            $ring_inputs
set_output_delay {*}$ring_arrival -max $tester_budget $ring_outputs
set_output_delay {*}$ring_arrival -min 0.0            $ring_outputs

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

if {[llength $chain_domains] != [llength [get_ports scan_in*]]} {
    error "scan.sdc: [llength $chain_domains] chain domains for [llength [get_ports scan_in*]] scan_in ports"
}

set chain 0
foreach domain $chain_domains {
    set arrival [set ${domain}_arrival]
    set_input_delay  {*}$arrival -max $tester_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$arrival -min 0.0            [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$arrival -max $tester_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$arrival -min 0.0            [get_ports "scan_out\[$chain\]"]
    incr chain
}

# ------------------------------------------------------------------------------
# Paths between scan clocks
# ------------------------------------------------------------------------------

# In shift every flop loads SI and each chain stays within one clock's
# registers, so a path from one scan clock to another is a functional crossing
# that shift never captures. Each keeps its 10 ns setup check as a bound.
foreach launch {scan_clk_core scan_clk_pix scan_clk_ring} {
    foreach capture {scan_clk_core scan_clk_pix scan_clk_ring} {
        if {$launch ne $capture} {
            # Crossing into a D pin that shift does not select
            set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
        }
    }
}
