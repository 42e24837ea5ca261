# ==============================================================================
# spare_insert.tcl
# Spare-cell islands placed and tied before the clock tree
# ==============================================================================

# The flow sources this file inside a procedure, so the work is done in the
# procedures of the spare namespace and shared state lives there.
namespace eval spare {
    # Island contents: role, master, count
    variable contents {
        flop   SDFHx1_ASAP7_75t_L  2
        icg    ICGx1_ASAP7_75t_R   1
        buf    BUFx6f_ASAP7_75t_L  2
        xor    XOR2x2_ASAP7_75t_L  1
        xnor   XNOR2x2_ASAP7_75t_L 1
        aoi    AOI22x1_ASAP7_75t_L 2
        oai    OAI22x1_ASAP7_75t_L 2
        mux    AO22x1_ASAP7_75t_L  2
        nand   NAND2x1_ASAP7_75t_L 4
        nor    NOR2x1_ASAP7_75t_L  4
        inv    INVx2_ASAP7_75t_L   4
        muxinv INVx1_ASAP7_75t_L   2
    }
    variable tie_master TIELOx1_ASAP7_75t_R

    variable block
    variable dbu
    variable segments
    variable occupied
    variable islands
}

# ------------------------------------------------------------------------------
# Rows and free space
# ------------------------------------------------------------------------------

proc spare::read_rows {} {
    variable block
    variable segments {}
    variable occupied [dict create]

    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend segments [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient] \
                              [[$row getSite] getWidth]]
    }

    # Placed cells and hard blockages, by the row they sit in
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        foreach segment $segments {
            lassign $segment x0 x1 y0 y1
            if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
                dict lappend occupied $y0 [list [$box xMin] [$box xMax]]
            }
        }
    }
    foreach y [dict keys $occupied] {
        dict set occupied $y [lsort -integer -index 0 [dict get $occupied $y]]
    }
}

# Nearest point on a row to (x, y), as {distance x y}
proc spare::snap {x y} {
    variable segments
    set best {}
    foreach segment $segments {
        lassign $segment x0 x1 y0 y1
        set sx [expr {min(max($x, $x0), $x1)}]
        set sy [expr {($y0 + $y1) / 2}]
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $sx $sy]
        }
    }
    return $best
}

# Free, site-aligned place nearest to (x, y) for a cell of this width, as
# {cost x y orient}, searched within the window
proc spare::free_place {x y width window} {
    variable segments
    variable occupied
    set best {}
    foreach segment $segments {
        lassign $segment x0 x1 y0 y1 orient site
        set row_y [expr {($y0 + $y1) / 2}]
        if {abs($row_y - $y) > $window || $x1 < $x - $window || $x0 > $x + $window} {
            continue
        }
        set taken [expr {[dict exists $occupied $y0] ? [dict get $occupied $y0] : {}}]
        set gap_start $x0
        foreach interval [concat $taken [list [list $x1 $x1]]] {
            lassign $interval start end
            set gap_end [expr {min($start, $x1)}]
            if {$gap_end - $gap_start >= $width && $gap_end > $x - $window && $gap_start < $x + $window} {
                set low  [expr {$x0 + (($gap_start - $x0 + $site - 1) / $site) * $site}]
                set high [expr {$x0 + (($gap_end - $width - $x0) / $site) * $site}]
                if {$low <= $high} {
                    set place [expr {$x0 + round(double($x - $width / 2 - $x0) / $site) * $site}]
                    set place [expr {min(max($place, $low), $high)}]
                    set cost [expr {abs($place + $width / 2 - $x) + abs($row_y - $y)}]
                    if {$best eq {} || $cost < [lindex $best 0]} {
                        set best [list $cost $place $y0 $orient]
                    }
                }
            }
            set gap_start [expr {max($gap_start, $end)}]
        }
    }
    return $best
}

proc spare::take {y x0 x1} {
    variable occupied
    set taken [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
    lappend taken [list $x0 $x1]
    dict set occupied $y [lsort -integer -index 0 $taken]
}

# ------------------------------------------------------------------------------
# Island plan
# ------------------------------------------------------------------------------

# A centre that falls in a macro moves to the nearest row only within the
# separation, since the coverage pass places what the grid leaves out.
proc spare::add_island {x y region separation} {
    variable islands
    lassign [snap $x $y] distance sx sy
    if {$distance > $separation} {
        return 0
    }
    foreach island $islands {
        lassign $island ix iy
        if {abs($ix - $sx) + abs($iy - $sy) < $separation} {
            return 0
        }
    }
    lappend islands [list $sx $sy $region]
    return 1
}

proc spare::plan {pitch reach units} {
    variable block
    variable dbu
    variable segments
    variable islands {}

    set core [$block getCoreArea]
    set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
    set lines   [expr {int(ceil(double([$core dy]) / $pitch))}]
    set left    [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
    set bottom  [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2}]

    # Square grid
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            add_island [expr {$left + $column * $pitch}] [expr {$bottom + $line * $pitch}] grid [expr {$pitch / 2}]
        }
    }

    # Denser where register changes land: the centres of the grid squares
    # inside each unit's box (10th to 90th percentile of its cells)
    foreach unit $units {
        set xs {}
        set ys {}
        foreach inst [$block getInsts] {
            if {[string match "${unit}.*" [$inst getName]]} {
                lassign [$inst getLocation] ix iy
                lappend xs $ix
                lappend ys $iy
            }
        }
        set count [llength $xs]
        if {$count < 10} {
            error "spare_insert: unit $unit has $count cells"
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set x0 [lindex $xs [expr {$count / 10}]]
        set x1 [lindex $xs [expr {$count * 9 / 10}]]
        set y0 [lindex $ys [expr {$count / 10}]]
        set y1 [lindex $ys [expr {$count * 9 / 10}]]
        set added 0
        for {set line 0} {$line < $lines} {incr line} {
            for {set column 0} {$column < $columns} {incr column} {
                set x [expr {$left + $column * $pitch + $pitch / 2}]
                set y [expr {$bottom + $line * $pitch + $pitch / 2}]
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    incr added [add_island $x $y $unit [expr {$pitch / 3}]]
                }
            }
        }

        # A unit smaller than a grid square gets one island at its centre.
        if {$added == 0} {
            incr added [add_island [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $unit [expr {$pitch / 3}]]
        }
        puts [format "spare_insert: %-20s %5d cells in %.1f %.1f %.1f %.1f um, %d islands added" $unit $count \
            [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] \
            [expr {double($y1) / $dbu}] $added]
    }
    set planned [llength $islands]

    # Coverage: points every 3 um along every fifth row stand for any cell
    # that the tree and repair may place later. An island goes to the
    # farthest point until every point lies within the planning reach, which
    # leaves room for an island's own spread inside the 30 um limit.
    set samples {}
    set step [expr {3 * $dbu}]
    set index 0
    foreach segment $segments {
        lassign $segment x0 x1 y0 y1
        if {[incr index] % 5 != 0} {
            continue
        }
        set y [expr {($y0 + $y1) / 2}]
        for {set x $x0} {$x < $x1} {incr x $step} {
            lappend samples [list $x $y]
        }
        lappend samples [list $x1 $y]
    }
    set nearest {}
    foreach sample $samples {
        lassign $sample sx sy
        set best inf
        foreach island $islands {
            lassign $island ix iy
            set best [expr {min($best, abs($ix - $sx) + abs($iy - $sy))}]
        }
        lappend nearest $best
    }
    while {1} {
        set worst -1
        set worst_index -1
        set index 0
        foreach distance $nearest {
            if {$distance > $worst} {
                set worst $distance
                set worst_index $index
            }
            incr index
        }
        if {$worst <= $reach} {
            break
        }
        lassign [lindex $samples $worst_index] sx sy
        lappend islands [list $sx $sy coverage]
        set updated {}
        foreach sample $samples distance $nearest {
            lassign $sample px py
            lappend updated [expr {min($distance, abs($sx - $px) + abs($sy - $py))}]
        }
        set nearest $updated
    }
    puts [format "spare_insert: %d islands from the grid and units, %d for coverage; every row point within %.1f um" \
        $planned [expr {[llength $islands] - $planned}] [expr {double($worst) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Cells and ties
# ------------------------------------------------------------------------------

proc spare::place_cell {name master_name x y} {
    variable block
    variable dbu
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare_insert: no master $master_name"
    }
    set width [$master getWidth]
    set place {}
    foreach window [list [expr {8 * $dbu}] [expr {16 * $dbu}] [expr {32 * $dbu}]] {
        set place [free_place $x $y $width $window]
        if {$place ne {}} {
            break
        }
    }
    if {$place eq {}} {
        error "spare_insert: no free site for $name near [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um"
    }
    lassign $place cost px py orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $px $py
    $inst setPlacementStatus FIRM
    take $py $px [expr {$px + $width}]
    return $inst
}

proc spare::build {tie_fanout} {
    variable block
    variable dbu
    variable contents
    variable tie_master
    variable islands

    set number 0
    set ties 0
    foreach island $islands {
        lassign $island cx cy
        set prefix [format "spare_%03d" $number]
        set loads {}
        foreach {role master_name count} $contents {
            for {set k 0} {$k < $count} {incr k} {
                set inst [place_cell ${prefix}_$role$k $master_name $cx $cy]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                        lappend loads $iterm
                    }
                }
            }
        }

        # Each tie sits at the centre of its loads.
        for {set first 0} {$first < [llength $loads]} {incr first $tie_fanout} {
            set group [lrange $loads $first [expr {$first + $tie_fanout - 1}]]
            set sx 0
            set sy 0
            foreach iterm $group {
                set box [[$iterm getInst] getBBox]
                incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set k [expr {$first / $tie_fanout}]
            set tie [place_cell ${prefix}_tie$k $tie_master [expr {$sx / [llength $group]}] \
                         [expr {$sy / [llength $group]}]]
            set net [odb::dbNet_create $block ${prefix}_lo$k]
            [$tie findITerm L] connect $net
            foreach iterm $group {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            incr ties
        }
        incr number
    }

    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
            incr cells
        }
    }
    puts [format "spare_insert: %d islands, %d cells of which %d ties, %.1f um2" [llength $islands] $cells $ties $area]
}

# ------------------------------------------------------------------------------
# Plan file
# ------------------------------------------------------------------------------

proc spare::write_plan {file} {
    variable dbu
    variable islands
    set plan [open $file w]
    puts $plan "island\tx_um\ty_um\tregion"
    set number 0
    foreach island $islands {
        lassign $island cx cy region
        puts $plan [format "%03d\t%.3f\t%.3f\t%s" $number [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] \
            $region]
        incr number
    }
    close $plan
}

# ------------------------------------------------------------------------------
# Insertion
# ------------------------------------------------------------------------------

set spare::block [ord::get_db_block]
set spare::dbu   [$spare::block getDbUnitsPerMicron]

spare::read_rows
spare::plan [expr {round($::env(SPARE_PITCH) * $spare::dbu)}] [expr {round($::env(SPARE_PLAN_REACH) * $spare::dbu)}] \
    $::env(SPARE_DENSE_UNITS)
spare::build $::env(SPARE_TIE_FANOUT)
spare::write_plan $::env(SPARE_PLAN)
global_connect

# The flops stay free until the tree stands, because the tree builder stops
# on a dont_touch register. The post-tree hook holds them.
foreach inst [$spare::block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match spare_*_flop* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
