# ==============================================================================
# cts_trial.tcl
# Clock-tree trial on the placed netlist, SRAM branch latency
# ==============================================================================

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(FLOW_RESULTS)/3_place.odb
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Register trees
# ------------------------------------------------------------------------------

# The SRAMs leave the register tree, because the tree builder would balance
# them against the flops and no early offset could be read.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm clk] disconnect
        lappend srams $inst
    }
}

# Low-Vt buffers keep the register tree under the 380 ps insertion limit,
# which the default regular-Vt choice overran by 70 ps at SS.
set root_buffer  BUFx24_ASAP7_75t_L
set tree_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -root_buf $root_buffer -buf_list $tree_buffers

# ------------------------------------------------------------------------------
# SRAM branch
# ------------------------------------------------------------------------------

# One branch from a buffer at the clk_core pin reaches all 18 SRAMs.
set port_box  [[$block findBTerm clk_core] getBBox]
set port_x    [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y    [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set sram_net  [odb::dbNet_create $block clk_core_sram]
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster $root_buffer] clk_core_sram_root]
$sram_root setLocation $port_x [expr {$port_y - 5 * $dbu}]
$sram_root setPlacementStatus PLACED
[$sram_root findITerm A] connect [[$block findBTerm clk_core] getNet]
[$sram_root findITerm Y] connect $sram_net
foreach inst $srams {
    [$inst findITerm clk] connect $sram_net
}
global_connect
detailed_placement

clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -root_buf $root_buffer -buf_list $tree_buffers -clk_nets [list [$sram_net getName]]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Latencies at SS
# ------------------------------------------------------------------------------

set report $::env(REPORT)
set channel [open $report.new w]

proc late_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

puts $channel "Register clock latency at SS, late, in ps"
puts $channel [format "%-10s %7s %8s %8s %8s" clock sinks min mean max]
foreach clock {clk_core clk_pix clk_ring} {
    set latencies {}
    foreach pin [get_pins -of_objects [all_registers -clock [get_clocks $clock] -cells] -filter is_register_clock] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend latencies [late_arrival $pin]
        }
    }
    set latencies [lsort -real $latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    dict set flop_mean $clock $mean
    puts $channel [format "%-10s %7d %8.1f %8.1f %8.1f" $clock [llength $latencies] \
        [lindex $latencies 0] $mean [lindex $latencies end]]
}

puts $channel ""
puts $channel "SRAM clock latency at SS, late, in ps, and offset from the clk_core register mean"
puts $channel [format "%-50s %8s %8s %10s %8s %8s" macro x_um y_um port_um latency offset]
set far_x -1
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
    set box [$inst getBBox]
    set pin_box [[$inst findITerm clk] getBBox]
    set distance [expr {(abs([$pin_box xMin] - $port_x) + abs([$pin_box yMin] - $port_y)) / double($dbu)}]
    set latency [late_arrival [get_pins [$inst getName]/clk]]
    set offset [expr {$latency - [dict get $flop_mean clk_core]}]
    puts $channel [format "%-50s %8.1f %8.1f %10.1f %8.1f %8.1f" [$inst getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $distance $latency $offset]
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$box xMax] > $far_x} {
        set far_x [$box xMax]
        set far [list [$inst getName] $distance $latency $offset]
    }
}

puts $channel ""
puts $channel [format "east-most line buffer: %s, %.1f um from the clk_core pin, latency %.1f ps, offset %.1f ps" {*}$far]
close $channel
file rename -force $report.new $report
