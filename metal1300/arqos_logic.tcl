# ==============================================================================
# arqos_logic.tcl
# ARQOS by plane and REVISION wired from spare cells
# ==============================================================================

source $::env(ECO_SCRIPTS)/eco_place.tcl

read_db $::env(METAL_START_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set start_cells [llength [$block getInsts]]
set signatures  [eco_signatures]

# ------------------------------------------------------------------------------
# Islands
# ------------------------------------------------------------------------------

set islands [dict create]
set plan [open $::env(METAL_SPARE_PLAN)]
gets $plan
while {[gets $plan line] >= 0} {
    lassign [split $line "\t"] island x y region
    dict set islands $island [list $x $y $region]
}
close $plan

proc center_um {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $insts]
    return [list [expr {$sum_x / $count / $::dbu}] [expr {$sum_y / $count / $::dbu}]]
}

proc nearest_island {insts} {
    lassign [center_um $insts] x y
    set best ""
    foreach {island place} $::islands {
        lassign $place island_x island_y
        set distance [expr {hypot($island_x - $x, $island_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $island
            set best_distance $distance
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

set used_spares {}

# A spare is taken only while every input sits on a tie net of its island.
proc spare {island role} {
    set inst [eco_inst "spare_${island}_$role"]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match "spare_${island}_lo*" [$net getName]]} {
            error "metal: [$inst getName] is in use already"
        }
    }
    lappend ::used_spares $inst
    return $inst
}

proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie eq "NULL" || ![string match {spare_*_lo*} [$tie getName]]} {
        error "metal: [$inst getName]/$pin is not on a tie net"
    }
    # Spares and their ties are dont_touch, so the mark is lifted for the edit.
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch 1
    $tie setDoNotTouch 1
}

proc drive {inst name {pin Y}} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $inst setDoNotTouch 0
    [$inst findITerm $pin] connect $net
    $inst setDoNotTouch 1
    return $net
}

proc gate {island role inputs output} {
    set inst [spare $island $role]
    foreach {pin net} $inputs {
        join_pin $inst $pin $net
    }
    return [drive $inst $output]
}

# ------------------------------------------------------------------------------
# Logic of the base
# ------------------------------------------------------------------------------

proc expect_master {inst pattern} {
    set master [[$inst getMaster] getName]
    if {![string match $pattern $master]} {
        error "metal: [$inst getName] is $master, not $pattern"
    }
}

proc through_buffers {net} {
    set driver [eco_driver $net]
    while {[string match {BUF*} [[$driver getMaster] getName]]} {
        set net [eco_pin_net $driver A]
        set driver [eco_driver $net]
    }
    return $net
}

# The true value of a register that only QN gives, through one inverter
proc register_value {net register} {
    set inverter [eco_driver $net]
    expect_master $inverter {INV*}
    if {[eco_pin_net $inverter A] ne [eco_pin_net [eco_inst $register] QN]} {
        error "metal: [$net getName] is not the value of $register"
    }
}

proc queue_bit {index} {
    return [eco_pin_net [eco_inst "u_axi_read_manager.queue\[$index\]\$_DFFE_PP_"] QN]
}

# ------------------------------------------------------------------------------
# ARQOS[2]
# ------------------------------------------------------------------------------

# Each queue entry is {id[2:0], address[30:0], urgent}, entry 1 above entry 0.
# ARQOS[3] loads through one AO332 of the two entry selects and the hold
# term, so the entries' urgent bits are checked on it.
set arqos3 [eco_inst {u_axi_read_manager.m_axi_arqos[3]$_SDFFE_PP0P_}]
set arqos3_gate [eco_driver [through_buffers [eco_pin_net $arqos3 D]]]
expect_master $arqos3_gate {AO332x*}
register_value [eco_pin_net $arqos3_gate A2] {u_axi_read_manager.queue[35]$_DFFE_PP_}
register_value [eco_pin_net $arqos3_gate C2] {u_axi_read_manager.queue[0]$_DFFE_PP_}

set head   [eco_inst {u_axi_read_manager.queue_head$_SDFF_PP0_}]
set head_n [eco_pin_net $head QN]
set head_p ""
foreach iterm [$head_n getITerms] {
    if {[$iterm isInputSignal] && [string match {INV*} [[[$iterm getInst] getMaster] getName]]} {
        set head_p [eco_pin_net [$iterm getInst] Y]
        break
    }
}
if {$head_p eq ""} {
    error "metal: the head pointer has no inverter"
}

set urgent1_n  [queue_bit 35]
set id1_high_n [queue_bit 69]
set id1_mid_n  [queue_bit 68]
set urgent0_n  [queue_bit 0]
set id0_high_n [queue_bit 34]
set id0_mid_n  [queue_bit 33]

# Synthesis kept ARQOS[2] as a register that holds 0, through an AND2 of its
# own value and the hold term. The hold term is the AND2 of the synchronized
# core reset and "no pop" beside the queue, inverted twice on its way to the
# AR registers.
set arqos2 [eco_inst {u_axi_read_manager.m_axi_arqos[2]$_SDFFE_PP0P_}]
set arqos2_n [eco_pin_net $arqos2 QN]
set hold_gate [eco_driver [eco_pin_net $arqos2 D]]
expect_master $hold_gate {AND2x*}
register_value [eco_pin_net $hold_gate A] {u_axi_read_manager.m_axi_arqos[2]$_SDFFE_PP0P_}
set hold_far [eco_pin_net $hold_gate B]
set hold_inverter [eco_driver $hold_far]
expect_master $hold_inverter {INV*}
set hold_inverter [eco_driver [eco_pin_net $hold_inverter A]]
expect_master $hold_inverter {INV*}
set hold [eco_pin_net $hold_inverter A]
set hold_and [eco_driver $hold]
expect_master $hold_and {AND2x*}

set reset_n [eco_pin_net $hold_and B]
set reset_flop [eco_driver [through_buffers [eco_pin_net [eco_driver [through_buffers $reset_n]] A]]]
if {[$reset_flop getName] ne {u_core_reset.stage2$_DFF_P_}} {
    error "metal: [$reset_n getName] is not the synchronized core reset"
}

# The reset net itself spans the die up to M6, so the short inverted copy
# beside the queue is taken and inverted once more.
set reset_inverted ""
foreach iterm [$reset_n getITerms] {
    if {[$iterm isInputSignal] && [string match {INV*} [[[$iterm getInst] getMaster] getName]]} {
        set reset_inverted [eco_pin_net [$iterm getInst] Y]
        break
    }
}
if {$reset_inverted eq ""} {
    error "metal: the synchronized core reset has no inverter"
}

set queue_cells [list $arqos3_gate $head $hold_and]
foreach index {0 33 34 35 68 69} {
    lappend queue_cells [eco_inst "u_axi_read_manager.queue\[$index\]\$_DFFE_PP_"]
}
set queue_island [nearest_island $queue_cells]

# next = hold ? ARQOS[2] : reset_n & (head entry urgent with an id below 2).
# Only the hold term is late, so the whole next value is made beside the
# queue, and a spare buffer drives it over the 70 um to the register, which
# sits by its port.
set entry1_id_n [gate $queue_island nand0 [list A $id1_high_n B $id1_mid_n] arqos2_entry1_id]
set entry1      [gate $queue_island nor0  [list A $urgent1_n B $entry1_id_n] arqos2_entry1]
set entry0_id_n [gate $queue_island nand1 [list A $id0_high_n B $id0_mid_n] arqos2_entry0_id]
set entry0      [gate $queue_island nor1  [list A $urgent0_n B $entry0_id_n] arqos2_entry0]
set head_entry  [gate $queue_island mux0  [list A1 $head_p A2 $entry1 B1 $head_n B2 $entry0] arqos2_head_entry]
set reset_copy  [gate $queue_island inv1  [list A $reset_inverted] arqos2_reset_n]
set load_n      [gate $queue_island nand2 [list A $head_entry B $reset_copy] arqos2_load_n]
set hold_n      [gate $queue_island inv0  [list A $hold] arqos2_hold_n]
set next        [gate $queue_island oai0  [list A1 $hold A2 $load_n B1 $hold_n B2 $arqos2_n] arqos2_next]

[$arqos2 findITerm D] disconnect
set far_inst [spare $queue_island buf0]
join_pin $far_inst A $next
[$arqos2 findITerm D] connect [drive $far_inst arqos2_next_far]

# ------------------------------------------------------------------------------
# REVISION
# ------------------------------------------------------------------------------

# ring_out_data[0] loads through an AO32 whose read term is an AO221 with
# register_read on A1 and read_value[0] on A2. Address 0x0F joins A2 as
# address[7:3] == 1 and address[2:0] == 7, both decoded already.
set ring_bit0 [eco_inst {u_ring_node.ring_out_data[0]$_SDFF_PP0_}]
set ring_gate [eco_driver [eco_pin_net $ring_bit0 D]]
expect_master $ring_gate {AO32x*}
set read_gate [eco_driver [eco_pin_net $ring_gate B1]]
expect_master $read_gate {AO221x*}
set read_value [eco_pin_net $read_gate A2]

set address_high [eco_pin_net [eco_inst _118137_] Y]
set address_low_n [eco_pin_net [eco_inst _117819_] Y]
expect_master [eco_inst _118137_] {AND2x*}
expect_master [eco_inst _117819_] {OR3x*}
foreach {inst pin register} {
    _117819_ B {u_ring_node.serve_address[1]$_DFFE_PP_}
    _117819_ C {u_ring_node.serve_address[0]$_DFFE_PP_}
} {
    if {[eco_pin_net [eco_inst $inst] $pin] ne [eco_pin_net [eco_inst $register] QN]} {
        error "metal: $inst/$pin is not the QN of $register"
    }
}

set ring_island [nearest_island [list $read_gate [eco_driver $read_value] [eco_inst _118137_] [eco_inst _117819_]]]
set address_low [gate $ring_island inv0 [list A $address_low_n] revision_address_low]
set read_inst   [spare $ring_island mux0]
join_pin $read_inst A1 $read_value
join_pin $read_inst A2 $read_value
join_pin $read_inst B1 $address_high
join_pin $read_inst B2 $address_low
[$read_gate findITerm A2] disconnect
[$read_gate findITerm A2] connect [drive $read_inst revision_read_value]

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------

if {[llength [$block getInsts]] != $start_cells} {
    error "metal: the cell count changed"
}

set touched [lsort [eco_unroute_changed $signatures]]
set list_file [open $::env(METAL_TOUCHED) w]
puts $list_file [join $touched "\n"]
close $list_file

set report [open $::env(METAL_SPARE_REPORT) w]
puts $report [format "%-22s %-22s %-8s %9s %9s %9s" spare master island x_um y_um reach_um]
foreach inst $used_spares {
    lassign [center_um [list $inst]] x y
    set reach 0.0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set nearest ""
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lassign [center_um [list [$other getInst]]] other_x other_y
                set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
        }
        if {$nearest ne ""} {
            set reach [expr {max($reach, $nearest)}]
        }
    }
    regexp {spare_(\d+)_} [$inst getName] -> island
    puts $report [format "%-22s %-22s %-8s %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        $island $x $y $reach]
}
close $report

puts "metal: [llength $used_spares] spares from islands $queue_island and $ring_island"
puts "metal: [llength $touched] nets to route"
write_db $::env(METAL_LOGIC_DB)
