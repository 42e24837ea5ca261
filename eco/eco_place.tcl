# ==============================================================================
# eco_place.tcl
# Shared procedures of the ECO stages
# ==============================================================================

# ------------------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------------------

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc eco_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: net [$net getName] has no driving cell"
}

# A new cell with its inputs on the nets given and its output on a new net
# of its own name, which is returned.
proc eco_cell {master name inputs {output Y}} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $block "${name}_$output"]
    [$inst findITerm $output] connect $net
    lappend ::eco_added $inst
    return $net
}

# ------------------------------------------------------------------------------
# Placement in filler sites
# ------------------------------------------------------------------------------

proc eco_is_filler {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match {FILLER*} $master] || [string match {DECAP*} $master]}]
}

# Cells by row, with fillers apart, since fillers give way to new cells.
proc eco_index_rows {} {
    set block [ord::get_db_block]
    set ::eco_rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend ::eco_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] \
                                [[$row getSite] getWidth] [$box yMax]]
    }
    array unset ::eco_cells
    array unset ::eco_fillers
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER} || [[$inst getMaster] getType] eq "BLOCK"} {
            continue
        }
        set box [$inst getBBox]
        if {[eco_is_filler $inst]} {
            lappend ::eco_fillers([$box yMin]) $inst
        } else {
            lappend ::eco_cells([$box yMin]) [list [$box xMin] [$box xMax]]
        }
    }
}

# Places a new cell in the free or filler-held sites nearest to (x, y), in
# database units, and removes the fillers under it. No other cell moves.
proc eco_place_near {inst x y} {
    set width [[$inst getMaster] getWidth]
    set nearest {}
    foreach row $::eco_rows {
        lassign $row row_y row_x0 row_x1 orient site top
        lappend nearest [list [expr {abs(($row_y + $top) / 2 - $y)}] {*}$row]
    }
    set best {}
    set best_cost ""
    foreach row [lsort -integer -index 0 $nearest] {
        lassign $row dy row_y row_x0 row_x1 orient site top
        if {$best_cost ne "" && $dy >= $best_cost} {
            break
        }
        set taken {}
        if {[info exists ::eco_cells($row_y)]} {
            set taken [lsort -integer -index 0 $::eco_cells($row_y)]
        }
        set start $row_x0
        foreach span [concat $taken [list [list $row_x1 $row_x1]]] {
            lassign $span span_x0 span_x1
            set limit [expr {min($span_x0, $row_x1)}]
            set left  [expr {$row_x0 + (($start - $row_x0 + $site - 1) / $site) * $site}]
            set right [expr {$row_x0 + (($limit - $width - $row_x0) / $site) * $site}]
            if {$right >= $left} {
                set want [expr {$row_x0 + round(double($x - $width / 2 - $row_x0) / $site) * $site}]
                set at   [expr {min(max($want, $left), $right)}]
                set cost [expr {abs($at + $width / 2 - $x) + $dy}]
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best_cost $cost
                    set best [list $at $row_y $orient]
                }
            }
            set start [expr {max($start, $span_x1)}]
            if {$start >= $row_x1} {
                break
            }
        }
    }
    if {$best eq ""} {
        error "eco: no free sites for [$inst getName]"
    }
    lassign $best at row_y orient
    set end [expr {$at + $width}]
    if {[info exists ::eco_fillers($row_y)]} {
        set kept {}
        foreach filler $::eco_fillers($row_y) {
            set box [$filler getBBox]
            if {[$box xMax] > $at && [$box xMin] < $end} {
                lappend ::eco_removed [$filler getName]
                odb::dbInst_destroy $filler
            } else {
                lappend kept $filler
            }
        }
        set ::eco_fillers($row_y) $kept
    }
    $inst setOrient $orient
    $inst setLocation $at $row_y
    $inst setPlacementStatus PLACED
    lappend ::eco_cells($row_y) [list $at $end]
    return $best_cost
}

# Centre of the placed cells on the output's net (side loads) or on the
# input nets (side drivers)
proc eco_pull {inst side} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clknet* [$net getName]]
            || [[$iterm getMTerm] getName] in {SI SE}
            || [$iterm isOutputSignal] != ($side eq "loads")} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] ni {PLACED LOCKED FIRM COVER}
                || [$other isOutputSignal] == [$iterm isOutputSignal]} {
                continue
            }
            set box [$cell getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Places the new cells in waves. A cell goes near the loads that it drives
# once they are placed, so that each gate sits at the register or gate it
# feeds. Cells that drive no placed cell go near their drivers.
proc eco_place_all {insts} {
    set waiting $insts
    set side loads
    while {[llength $waiting]} {
        set next {}
        foreach inst $waiting {
            set pull [eco_pull $inst $side]
            if {$pull eq ""} {
                lappend next $inst
                continue
            }
            eco_place_near $inst {*}$pull
        }
        if {[llength $next] == [llength $waiting]} {
            if {$side eq "drivers"} {
                error "eco: [llength $next] cells have no placed neighbour"
            }
            set side drivers
        } else {
            set side loads
        }
        set waiting $next
    }
}

# ------------------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------------------

proc eco_net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
                          [$inst getOrient] [[$inst getMaster] getName]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list PIN [$bterm getName]]
    }
    return [lsort $pins]
}

proc eco_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set signatures [$net getName] [eco_net_signature $net]
    }
    return $signatures
}

# Drops the wires of every net whose pins differ from the start and returns
# their names.
proc eco_unroute_changed {signatures} {
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {[dict exists $signatures $name] && [dict get $signatures $name] eq [eco_net_signature $net]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend changed $name
    }
    return $changed
}
