# ==============================================================================
# cts_schedule.tcl
# Branches that realize the skew schedule
# ==============================================================================

source [file join [file dirname [info script]] clock_arrival.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set root_cell    BUFx6f_ASAP7_75t_L
set branch_root  BUFx16f_ASAP7_75t_L
set tree_cells   {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set delay_cells  {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L
                  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set corners      {slow fast}

set scheduled [concat {*}[dict values $::scheduled_pins]]

# ------------------------------------------------------------------------------
# Branch roots
# ------------------------------------------------------------------------------

# Each group gets one branch for every net that its pins left, and each branch
# starts at a small buffer beside the clock's port. Pins that left a clock
# gate's output get a copy of that gate behind the root, so that they stay
# gated without waiting for the gate's late place in the register tree. The
# port is timed with a driving cell, so every load on it moves the whole
# clock. The roots therefore stay as placed here, and later delay goes in
# behind them.
proc inside_core {x y margin} {
    set core [[ord::get_db_block] getCoreArea]
    set step [expr {round($margin * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set x [expr {min(max($x, [$core xMin] + $step), [$core xMax] - $step)}]
    set y [expr {min(max($y, [$core yMin] + $step), [$core yMax] - $step)}]
    return [list $x $y]
}

proc place_beside {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set branches    {}
set branch_nets {}
set port_nets   {}
foreach row $::skew_schedule {
    lassign $row name clock
    set port       [lindex [get_property [get_clocks $clock] sources] 0]
    set bterm      [$block findBTerm [get_full_name $port]]
    set port_net   [$bterm getNet]
    set box        [$bterm getBBox]
    lassign [inside_core [expr {([$box xMin] + [$box xMax]) / 2}] \
                         [expr {([$box yMin] + [$box yMax]) / 2}] 3.0] root_x root_y
    lappend port_nets [$port_net getName]

    set index 0
    foreach {source pins} [dict get $::scheduled_sources $name] {
        set branch ${name}_${index}
        set source_net [$block findNet $source]
        if {$source_net eq "NULL"} {
            error "cts_schedule: clock net $source of group $name is gone"
        }

        set net  [odb::dbNet_create $block ${branch}_clock]
        set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_cell] ${branch}_root]
        place_beside $root $root_x $root_y
        [$root findITerm A] connect $port_net
        $net setSigType CLOCK

        if {$source_net eq $port_net} {
            [$root findITerm Y] connect $net
        } else {
            set gate [[$source_net getFirstOutput] getInst]
            if {![string match ICG* [[$gate getMaster] getName]]} {
                error "cts_schedule: $source is driven by [$gate getName], neither a port nor a clock gate"
            }
            set feed [odb::dbNet_create $block ${branch}_feed]
            $feed setSigType CLOCK
            set copy [odb::dbInst_create $block [$gate getMaster] ${branch}_gate]
            place_beside $copy $root_x $root_y
            # The test enable comes from the held scan_en tree, whose hold
            # is lifted for the one new load.
            foreach term [$gate getITerms] {
                set pin_name [[$term getMTerm] getName]
                if {[$term isInputSignal] && $pin_name ne "CLK"} {
                    set enable [$term getNet]
                    set held [$enable isDoNotTouch]
                    $enable setDoNotTouch false
                    [$copy findITerm $pin_name] connect $enable
                    $enable setDoNotTouch $held
                }
            }
            [$root findITerm Y] connect $feed
            [$copy findITerm CLK] connect $feed
            [$copy findITerm GCLK] connect $net
        }

        foreach pin $pins {
            [sta::sta_to_db_pin [get_pins $pin]] connect $net
        }
        dict set branches $name $branch $pins
        lappend branch_nets ${branch}_clock
        incr index
    }
}

global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Branch trees
# ------------------------------------------------------------------------------

# Only the branch nets are built here. The register trees stand as the first
# clock_tree_synthesis left them.
clock_tree_synthesis -clk_nets $branch_nets -root_buf $branch_root -buf_list $tree_cells -max_skew 10
estimate_parasitics -placement

set free_mean {}
foreach row $::skew_schedule {
    lassign $row name clock
    foreach corner $corners {
        if {![dict exists $free_mean $clock $corner]} {
            dict set free_mean $clock $corner [unscheduled_mean $clock $corner $scheduled]
        }
    }
}
puts [format "cts_schedule: unscheduled mean arrival %s" $free_mean]

# ------------------------------------------------------------------------------
# Delay to the scheduled offsets
# ------------------------------------------------------------------------------

# Delay goes in where the root's net ends, at the top of the branch tree or
# at the gate copy, so that every member of the branch gets the same. Regular
# and low Vt cells shrink differently from SS to FF, so each step takes the
# cell that brings both corners nearest their offsets.

# Shortfall of each pin against its target at both corners, in ps
proc pin_shortfalls {pins targets} {
    set result {}
    foreach pin $pins {
        set row {}
        foreach {corner target} $targets {
            lappend row [expr {$target - [clock_pin_arrival [get_pins $pin] $corner]}]
        }
        lappend result $row
    }
    return $result
}

# Worst corner's miss of the mean. The SS miss counts in full and the FF miss
# at half, since SS offsets serve setup and FF offsets only widen hold margins.
proc schedule_cost {shortfalls} {
    set count [llength $shortfalls]
    set cost 0.0
    foreach index {0 1} weight {1.0 0.5} {
        set values [lmap row $shortfalls {lindex $row $index}]
        set cost [expr {max($cost, $weight * abs([tcl::mathop::+ {*}$values] / $count))}]
    }
    return $cost
}

# Input pins that the root drives, which is where the branch tree begins
proc tree_top_pins {name} {
    return [get_pins -of_objects [get_nets -of_objects [get_pins ${name}_root/Y]] -filter "direction == input"]
}

proc pins_centroid {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
}

proc add_delay {name cell} {
    set pins [tree_top_pins $name]
    set inst [insert_buffer -load_pins $pins -buffer_cell $cell -location [pins_centroid $pins] \
                  -buffer_name ${name}_delay -net_name ${name}_delay]
    estimate_parasitics -placement
    return $inst
}

# Each round tries every delay cell and keeps the one that lowers the cost
# most, until none gains half a ps. A tried cell is removed by its instance,
# since remove_buffers without one strips every buffer of the design.
proc tune_delay {name cells pins targets} {
    set best [schedule_cost [pin_shortfalls $pins $targets]]
    while 1 {
        set chosen ""
        foreach cell $cells {
            set inst [add_delay $name $cell]
            if {[llength $inst] != 1} {
                error "cts_schedule: no single delay cell to take back"
            }
            set cost [schedule_cost [pin_shortfalls $pins $targets]]
            remove_buffers $inst
            estimate_parasitics -placement
            if {$cost < $best - 0.5} {
                set best $cost
                set chosen $cell
            }
        }
        if {$chosen eq ""} {
            return $best
        }
        add_delay $name $chosen
        puts [format "cts_schedule: %-14s %s added, %.1f ps off" $name $chosen $best]
    }
}

foreach row $::skew_schedule {
    lassign $row name clock members slow fast
    set targets [list slow [expr {[dict get $free_mean $clock slow] + $slow}] \
                      fast [expr {[dict get $free_mean $clock fast] + $fast}]]
    dict for {branch pins} [dict get $branches $name] {
        set cost [tune_delay $branch $delay_cells $pins $targets]
        puts [format "cts_schedule: %-16s delay in, %.1f ps off" $branch $cost]
    }
}

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Branches held
# ------------------------------------------------------------------------------

# Every cell and net from a member pin back to the port stays as built, since
# timing repair would otherwise resize the branch and move the offsets. The
# walk follows the clock pin of a gate copy, not its enables.
set held_insts {}
set held_nets  {}
foreach pin $scheduled {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    while 1 {
        set net [$iterm getNet]
        if {[$net getName] in $port_nets || $net in $held_nets} {
            break
        }
        lappend held_nets $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "cts_schedule: [$net getName] has no driver"
        }
        set inst [$driver getInst]
        lappend held_insts $inst
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
    }
}
foreach inst $held_insts {
    $inst setDoNotTouch true
}
foreach net $held_nets {
    $net setDoNotTouch true
}
puts "cts_schedule: [llength $held_insts] branch cells and [llength $held_nets] nets held"

# ------------------------------------------------------------------------------
# Realized offsets
# ------------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/4_skew_schedule.rpt w]
puts $report [format "%-16s %-10s %-6s %9s %9s %9s %9s %9s" group clock corner free_ps min_ps max_ps offset_ps target_ps]
foreach row $::skew_schedule {
    lassign $row name clock members slow fast
    set pins [dict get $::scheduled_pins $name]
    foreach corner $corners target [list $slow $fast] {
        set free [unscheduled_mean $clock $corner $scheduled]
        set arrivals [lmap pin $pins {clock_pin_arrival [get_pins $pin] $corner}]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set line [format "%-16s %-10s %-6s %9.1f %9.1f %9.1f %9.1f %9.1f" $name $clock $corner $free \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {$mean - $free}] $target]
        puts $report $line
        puts "cts_schedule: $line"
    }
}
puts $report ""
puts $report [format "%-56s %9s %9s" member slow_ps fast_ps]
foreach pin $scheduled {
    puts $report [format "%-56s %9.1f %9.1f" $pin \
        [clock_pin_arrival [get_pins $pin] slow] [clock_pin_arrival [get_pins $pin] fast]]
}
close $report
