# ==============================================================================
# mute_logic.tcl
# Display mute ECO on the release 1.0 database
# ==============================================================================

source $::env(ECO_SCRIPTS)/eco_place.tcl

set report_file $::env(REPORTS_DIR)/5_1_mute_logic.rpt
set eco_added   {}
set eco_removed {}

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
}
set signatures [eco_signatures]

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Named as synthesis of the patched RTL names them, scan flops like the rest
set flop_master SDFHx1_ASAP7_75t_R
set ctrl_mute      [odb::dbInst_create $block [[ord::get_db] findMaster $flop_master] {u_ring_node.ctrl_mute$_DFFE_PP_}]
set committed_mute [odb::dbInst_create $block [[ord::get_db] findMaster $flop_master] {u_ring_node.committed_mute$_DFFE_PP_}]
set shadow_mute    [odb::dbInst_create $block [[ord::get_db] findMaster $flop_master] {u_timing_generator.shadow_mute$_DFFE_PP_}]
foreach flop [list $ctrl_mute $committed_mute $shadow_mute] {
    set net [odb::dbNet_create $block "[$flop getName]_QN"]
    [$flop findITerm QN] connect $net
    lappend eco_added $flop
}
set ctrl_mute_n      [eco_pin_net $ctrl_mute QN]
set committed_mute_n [eco_pin_net $committed_mute QN]
set shadow_mute_n    [eco_pin_net $shadow_mute QN]

# ------------------------------------------------------------------------------
# Next-state logic of the new registers
# ------------------------------------------------------------------------------

# Each enabled register of the ring node and the timing generator loads
# through one AO32 whose select terms, reset included, are shared by the
# whole word. The new bits take the select nets of a register with reset
# value 0 from the same word: OV1_EN in CTRL and in the committed set, and
# its copy in the pixel shadow.
proc load_gate {register} {
    set gate [eco_driver [eco_pin_net [eco_inst $register] D]]
    if {![string match AO32x* [[$gate getMaster] getName]]} {
        error "eco: $register loads through [[$gate getMaster] getName], not AO32"
    }
    set pins [dict create]
    foreach pin {A1 A2 A3 B1 B2} {
        dict set pins $pin [eco_pin_net $gate $pin]
    }
    return $pins
}

proc inverter_input {net} {
    set gate [eco_driver $net]
    if {![string match INVx* [[$gate getMaster] getName]]} {
        error "eco: [$net getName] is not an inverter's output"
    }
    return [eco_pin_net $gate A]
}

set ctrl_mute_q      [eco_cell INVx1_ASAP7_75t_R eco_mute_ctrl_q      [list A $ctrl_mute_n]]
set committed_mute_q [eco_cell INVx1_ASAP7_75t_R eco_mute_committed_q [list A $committed_mute_n]]
set shadow_mute_q    [eco_cell INVx1_ASAP7_75t_R eco_mute_shadow_q    [list A $shadow_mute_n]]

# CTRL.MUTE: (write & data) | (!write & q). The data term of OV1_EN is
# in_data[3] gated by the ring reset. The same gate takes in_data[6].
set ov1_enable {u_ring_node.register_file\[710\]$_DFFE_PP_}
set ctrl_pins [load_gate $ov1_enable]
set ov1_q [inverter_input [dict get $ctrl_pins A2]]
if {[dict get $ctrl_pins A3] ne [dict get $ctrl_pins A2] || [eco_driver $ov1_q] ne [eco_inst $ov1_enable]} {
    error "eco: the hold term of OV1_EN is not its own output"
}
set data_gate [eco_driver [dict get $ctrl_pins B1]]
while {[string match BUF* [[$data_gate getMaster] getName]]} {
    set data_gate [eco_driver [eco_pin_net $data_gate A]]
}
if {![string match AND2x* [[$data_gate getMaster] getName]]} {
    error "eco: the data term of OV1_EN comes from [[$data_gate getMaster] getName], not AND2"
}
set in_data3 [eco_inst {u_ring_node.in_data\[3\]$_DFF_P_}]
set in_data6 [eco_inst {u_ring_node.in_data\[6\]$_DFF_P_}]
set ring_reset {}
foreach pin {A B} {
    set net [eco_pin_net $data_gate $pin]
    set source [eco_driver $net]
    if {[string match INVx* [[$source getMaster] getName]] && [eco_driver [eco_pin_net $source A]] eq $in_data3} {
        continue
    }
    set ring_reset $net
}
if {$ring_reset eq ""} {
    error "eco: the data term of OV1_EN does not read in_data\[3\]"
}
set in_data6_q  [eco_cell INVx1_ASAP7_75t_R eco_mute_in_data6_q [list A [eco_pin_net $in_data6 QN]]]
set ctrl_data   [eco_cell AND2x2_ASAP7_75t_R eco_mute_ctrl_data [list A $in_data6_q B $ring_reset]]
set ctrl_next   [eco_cell AO32x1_ASAP7_75t_R eco_mute_ctrl_next [list \
    A1 [dict get $ctrl_pins A1] A2 $ctrl_mute_q A3 $ctrl_mute_q B1 $ctrl_data B2 [dict get $ctrl_pins B2]]]
[$ctrl_mute findITerm D] connect $ctrl_next

# Committed MUTE: (commit & CTRL.MUTE) | (!commit & q)
set commit_pins [load_gate {u_ring_node.committed\[710\]$_DFFE_PP_}]
set committed_next [eco_cell AO32x1_ASAP7_75t_R eco_mute_committed_next [list \
    A1 [dict get $commit_pins A1] A2 [dict get $commit_pins A2] A3 $ctrl_mute_q \
    B1 $committed_mute_q B2 [dict get $commit_pins B2]]]
[$committed_mute findITerm D] connect $committed_next

# Loaded MUTE: (load & committed) | (!load & q), at the shadow's frame start
set load_pins [load_gate {u_timing_generator.pixel_shadow\[710\]$_DFFE_PP_}]
set shadow_next [eco_cell AO32x1_ASAP7_75t_R eco_mute_shadow_next [list \
    A1 [dict get $load_pins A1] A2 [dict get $load_pins A2] A3 $committed_mute_q \
    B1 $shadow_mute_q B2 [dict get $load_pins B2]]]
[$shadow_mute findITerm D] connect $shadow_next

# ------------------------------------------------------------------------------
# CTRL read-back
# ------------------------------------------------------------------------------

# Bit 6 of a CTRL read was 0, so the new term is ORed into the next state of
# ring_out_data[6]. Its AO332 ANDs the read value with the read qualifier on
# A1, which covers the valid word, the served read and the ring reset.
set out6 [eco_inst {u_ring_node.ring_out_data\[6\]$_SDFF_PP0_}]
set out6_old [eco_pin_net $out6 D]
set out6_gate [eco_driver $out6_old]
if {![string match AO332x* [[$out6_gate getMaster] getName]]
    || [eco_pin_net $out6_gate A1] ne [eco_pin_net $out6_gate B1]} {
    error "eco: ring_out_data\[6\] has no shared read qualifier"
}
set read_qualifier [eco_pin_net $out6_gate A1]

# serve_address == CTRL (8'h01), from the address flops' inverted outputs
set address_n {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend address_n [eco_pin_net [eco_inst "u_ring_node.serve_address\\\[$bit\\\]\$_DFFE_PP_"] QN]
}
set address_low  [eco_cell AND4x1_ASAP7_75t_R eco_mute_address_low [list \
    A [lindex $address_n 1] B [lindex $address_n 2] C [lindex $address_n 3] D [lindex $address_n 4]]]
set address_high [eco_cell AND4x1_ASAP7_75t_R eco_mute_address_high [list \
    A [lindex $address_n 5] B [lindex $address_n 6] C [lindex $address_n 7] D $address_low]]
set address_bit0 [eco_cell INVx1_ASAP7_75t_R eco_mute_address_bit0 [list A [lindex $address_n 0]]]
set read_term    [eco_cell AND4x1_ASAP7_75t_R eco_mute_read_term [list \
    A $address_high B $address_bit0 C $read_qualifier D $ctrl_mute_q]]
set out6_next    [eco_cell OR2x2_ASAP7_75t_R eco_mute_read_next [list A $out6_old B $read_term]]
[$out6 findITerm D] disconnect
[$out6 findITerm D] connect $out6_next

# ------------------------------------------------------------------------------
# Pixel outputs
# ------------------------------------------------------------------------------

# Muted, an active cycle takes the border group: pix_data's next state is
# (!mute & old) | (mute & active & border). pix_de's next state is the
# active cycle with the pixel reset applied.
set pix_de_next [eco_pin_net [eco_inst {u_timing_generator.pix_de$_DFF_P_}] D]
set active_n    [eco_cell NAND2x1_ASAP7_75t_R eco_mute_active_n [list A $shadow_mute_q B $pix_de_next]]

# Border bits in the shadow: Y at 623:614, Cb at 613:604, Cr at 603:594
set border_base [dict create y 614 cb 604 cr 594]
set border_terms [dict create]
foreach colour {y cb cr} {
    for {set bit 0} {$bit < 10} {incr bit} {
        set index [expr {[dict get $border_base $colour] + $bit}]
        set shadow [eco_inst "u_timing_generator.pixel_shadow\\\[$index\\\]\$_DFFE_PP_"]
        dict set border_terms $colour $bit [eco_cell NOR2x1_ASAP7_75t_R eco_mute_border_${colour}_$bit \
            [list A $active_n B [eco_pin_net $shadow QN]]]
    }
}

# Cb on even pixels, Cr on odd, luma in the low ten bits of each pixel
for {set bit 0} {$bit < 80} {incr bit} {
    set pixel [expr {$bit / 20}]
    set colour [expr {($bit % 20) < 10 ? "y" : (($pixel % 2) == 0 ? "cb" : "cr")}]
    set flop [eco_inst "u_timing_generator.pix_data\\\[$bit\\\]\$_DFF_P_"]
    set old [eco_pin_net $flop D]
    set next [eco_cell AO21x1_ASAP7_75t_R eco_mute_pix_data_$bit [list \
        A1 $shadow_mute_n A2 $old B [dict get $border_terms $colour [expr {$bit % 10}]]]]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $next
}

# ------------------------------------------------------------------------------
# Clocks and scan
# ------------------------------------------------------------------------------

# Flops of one clock, with their places, for the leaf and the chain
proc domain_flops {clock} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
            continue
        }
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net ne "NULL" && [string match "clknet_leaf_*_$clock" [$clock_net getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc nearest {insts x y} {
    set best ""
    set best_distance ""
    foreach inst $insts {
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# The ring registers go beside the registers whose select terms they share,
# and the loaded MUTE amid the pixel output registers that it steers. The
# gates follow the cells that they drive.
eco_index_rows
foreach {flop sibling} [list $ctrl_mute $ov1_enable $committed_mute {u_ring_node.committed\[710\]$_DFFE_PP_}] {
    set box [[eco_inst $sibling] getBBox]
    eco_place_near $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set sum_x 0
set sum_y 0
for {set bit 0} {$bit < 80} {incr bit} {
    set box [[eco_inst "u_timing_generator.pix_data\\\[$bit\\\]\$_DFF_P_"] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
eco_place_near $shadow_mute [expr {$sum_x / 80}] [expr {$sum_y / 80}]
eco_place_all [lrange $eco_added 3 end]

# Each new flop hangs on the clock leaf of the nearest flop of its domain and
# enters that domain's chain ahead of the same flop, taking its scan enable.
set chain_report {}
foreach {flop clock} [list $ctrl_mute clk_ring $committed_mute clk_ring $shadow_mute clk_pix] {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set candidates {}
    foreach inst [domain_flops $clock] {
        if {[lsearch -exact $eco_added $inst] < 0} {
            lappend candidates $inst
        }
    }
    set next [nearest $candidates $x $y]
    foreach pin {CLK SE} {
        set net [eco_pin_net $next $pin]
        set held [$net isDoNotTouch]
        $net setDoNotTouch false
        [$flop findITerm $pin] connect $net
        $net setDoNotTouch $held
    }
    set scan_net [eco_pin_net $next SI]
    [$next findITerm SI] disconnect
    [$flop findITerm SI] connect $scan_net
    [$next findITerm SI] connect [eco_pin_net $flop QN]
    lappend chain_report [format "%-44s %-9s %-22s ahead of %s" [$flop getName] $clock \
        [[eco_pin_net $flop CLK] getName] [$next getName]]
}

check_placement -verbose

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set changed [eco_unroute_changed $signatures]
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_1_mute_logic_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

set added_cells {}
set fillers_added 0
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        continue
    }
    if {[eco_is_filler $inst]} {
        incr fillers_added
    } else {
        lappend added_cells $inst
    }
}
set report [open $report_file w]
puts $report "Cells added: [llength $added_cells] (fillers taken out [llength $eco_removed], put back $fillers_added)"
puts $report "Nets routed again: [llength $changed]"
puts $report ""
puts $report "Scan and clock of the new flops:"
foreach line $chain_report {
    puts $report "  $line"
}
puts $report ""
puts $report [format "%-44s %-22s %10s %10s" cell master x_um y_um]
foreach inst $added_cells {
    lassign [$inst getLocation] x y
    puts $report [format "%-44s %-22s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report
set channel [open $::env(RESULTS_DIR)/5_1_mute_logic.cells w]
foreach inst $added_cells {
    puts $channel [$inst getName]
}
close $channel
puts "eco: [llength $added_cells] cells added, [llength $eco_removed] fillers taken out, [llength $changed] nets routed again"

write_db $::env(RESULTS_DIR)/5_1_mute_logic.odb
