# ==============================================================================
# recover.tcl
# Leakage recovery by threshold swaps after the ECO
# ==============================================================================

# Cells move up one threshold in the same footprint (SLVT to LVT, LVT to RVT),
# so nothing is placed or routed again. A swap stays only where the worst
# setup path through the cell keeps the reserve at SS afterwards, read
# incrementally after every swap before it.
set reserve     $::env(RECOVER_RESERVE_PS)
set unit_reserve $::env(RECOVER_UNIT_RESERVE_PS)
set hold_floor  10.0
set report_file $::env(RECOVER_REPORT)
set cells_file  $::env(RECOVER_CELLS)
set spef_file   [file rootname $::env(RECOVER_OUT_DB)].spef
set start       [clock seconds]

# RECOVER_LIMIT caps the cells tried in each pass, for quick trial runs.
set limit [expr {[info exists ::env(RECOVER_LIMIT)] ? $::env(RECOVER_LIMIT) : 0}]

# A swap to a higher Vt slows the cell's output edges. Where RECOVER_SLEW_PS
# is set, a swap that leaves an output slew above it is undone.
set slew_limit [expr {[info exists ::env(RECOVER_SLEW_PS)] ? $::env(RECOVER_SLEW_PS) : ""}]
set slew_undone 0

# ------------------------------------------------------------------------------
# Libraries, design and scenes
# ------------------------------------------------------------------------------

set slow_libs $::env(SLOW_LIB_FILES)
set fast_libs $::env(FAST_LIB_FILES)
foreach lib [lsort -unique [concat $slow_libs $fast_libs]] {
    read_liberty $lib
}
read_db $::env(RECOVER_IN_DB)

set scenes {func_slow func_fast scan_slow scan_fast}
set_mode func
set_mode scan
define_scene func_slow -mode func -liberty $slow_libs
define_scene func_fast -mode func -liberty $fast_libs
define_scene scan_slow -mode scan -liberty $slow_libs
define_scene scan_fast -mode scan -liberty $fast_libs

set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC_FILE)
read_sdc -mode scan $::env(SCAN_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Timing summary
# ------------------------------------------------------------------------------

proc extract_and_read {spef_file} {
    extract_parasitics
    write_spef $spef_file
    read_spef $spef_file
}

proc worst_slack {scene delay} {
    set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "recover: no $delay path in scene $scene"
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc scene_slacks {} {
    set slacks [dict create]
    foreach scene $::scenes {
        dict set slacks $scene [list [worst_slack $scene max] [worst_slack $scene min]]
    }
    return $slacks
}

extract_and_read $spef_file
set slacks_before [scene_slacks]

# Hold at FF keeps 10 ps, or the value before the stage where that is lower.
# The flow's extraction reads the scan input paths up to 4 ps longer than
# sign-off does, so this keeps sign-off's 5 ps.
set hold_floors [dict create]
foreach scene {func_fast scan_fast} {
    dict set hold_floors $scene [expr {min($hold_floor, [lindex [dict get $slacks_before $scene] 1])}]
}

# ------------------------------------------------------------------------------
# Cells and thresholds
# ------------------------------------------------------------------------------

proc threshold {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        return $flavour
    }
    return ""
}

proc is_logic_cell {master} {
    if {[$master isBlock]} {
        return 0
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        return 0
    }
    return [expr {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

proc count_thresholds {} {
    set counts [dict create SL 0 L 0 R 0]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[is_logic_cell $master] && [threshold $master] ne ""} {
            dict incr counts [threshold $master]
        }
    }
    return $counts
}

set counts_before [count_thresholds]

# ------------------------------------------------------------------------------
# Cells that keep their threshold
# ------------------------------------------------------------------------------

# The clock network is traced forward from the clock ports of both modes, and
# stops at register and macro clock pins. Every buffer, inverter, clock gate
# or mux on the way keeps its threshold, whatever its name.
set kept [dict create]
set clock_nets {}
foreach mode {func scan} {
    set_mode $mode
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_nets [$block findNet [get_full_name [get_nets -of_objects $source]]]
        }
    }
}
set_mode func

set traced [dict create]
while {[llength $clock_nets] > 0} {
    set net [lindex $clock_nets end]
    set clock_nets [lrange $clock_nets 0 end-1]
    if {$net eq "NULL" || [dict exists $traced [$net getName]]} {
        continue
    }
    dict set traced [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $kept [$inst getName]] || [[$inst getMaster] isBlock]} {
            continue
        }
        set cell [sta::db_to_sta_inst $inst]
        if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
            continue
        }
        dict set kept [$inst getName] "clock network"
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend clock_nets [$output getNet]
            }
        }
    }
}

# The tree builder's names serve as a check on the trace.
set named_outside {}
foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|clkload)} [$inst getName]] && ![dict exists $kept [$inst getName]]} {
        lappend named_outside [$inst getName]
        dict set kept [$inst getName] "clock tree name"
    }
}

# Cells on a port's net keep the delays that the port budgets were set with.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {![dict exists $kept $name]} {
            dict set kept $name "port net"
        }
    }
}

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $kept $name]} {
        continue
    }
    if {[string match spare_* $name]} {
        dict set kept $name "spare cell"
    } elseif {[$inst isDoNotTouch]} {
        dict set kept $name "dont_touch"
    }
}

# Register changes land in a few units, where a metal-only change wires a
# spare gate into a path. Cells on the paths into and out of those units'
# registers go from LVT to RVT only where the unit reserve stays, which is
# about the cost of a spare gate at the islands' reach.
set unit_cells [dict create]
set unit_nets {}
set backward {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    foreach unit $::env(RECOVER_UNITS) {
        if {![string match "${unit}.*" $name]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend unit_nets [$iterm getNet]
            } elseif {[[$iterm getMTerm] getName] eq "D"} {
                lappend backward [$iterm getNet]
            }
        }
    }
}

proc unit_stop {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master isBlock] || [dict exists $::kept [$inst getName]]}]
}

set seen [dict create]
while {[llength $unit_nets] > 0} {
    set net [lindex $unit_nets end]
    set unit_nets [lrange $unit_nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [unit_stop $inst] || [dict exists $unit_cells [$inst getName]]} {
            continue
        }
        dict set unit_cells [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend unit_nets [$output getNet]
            }
        }
    }
}
set seen [dict create]
while {[llength $backward] > 0} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [unit_stop $inst]} {
            continue
        }
        dict set unit_cells [$inst getName] 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend backward [$input getNet]
            }
        }
    }
}
puts "recover: [dict size $unit_cells] cells on the paths of the registers of $::env(RECOVER_UNITS)"

proc cell_reserve {inst to} {
    if {$to eq "R" && [dict exists $::unit_cells [$inst getName]]} {
        return $::unit_reserve
    }
    return $::reserve
}

proc kept_reason {inst} {
    set master [$inst getMaster]
    if {![is_logic_cell $master] || [$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
        return "no logic"
    }
    if {[dict exists $::kept [$inst getName]]} {
        return [dict get $::kept [$inst getName]]
    }
    return ""
}

# ------------------------------------------------------------------------------
# Slack through a cell
# ------------------------------------------------------------------------------

# Worst slack over the cell's signal pins, over every scene. Setup is worst at
# SS in this design, which the sample below confirms against paths found
# through each pin in func_slow and scan_slow.
proc cell_slack {inst delay} {
    set worst inf
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set slack [get_property [sta::db_to_sta_pin $iterm] slack_$delay]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc path_slack {pin scenes} {
    set worst inf
    foreach scene $scenes {
        set paths [find_timing_paths -through $pin -scenes $scene -path_delay max -group_path_count 1 \
                       -sort_by_slack]
        if {[llength $paths] > 0} {
            set worst [expr {min($worst, [sta::time_sta_ui [[lindex $paths 0] slack]])}]
        }
    }
    return $worst
}

set sample {}
foreach inst [$block getInsts] {
    if {[threshold [$inst getMaster]] eq "SL" && [kept_reason $inst] eq ""} {
        lappend sample [list $inst [cell_slack $inst max]]
    }
}
set sample [lsort -real -index 1 $sample]
set step [expr {max(1, [llength $sample] / 20)}]
set sample_pins 0
set sample_difference 0.0
for {set index 0} {$index < [llength $sample]} {incr index $step} {
    set inst [lindex $sample $index 0]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin   [sta::db_to_sta_pin $iterm]
        set slack [get_property $pin slack_max]
        set found [path_slack $pin {func_slow scan_slow}]
        if {![string is double -strict $slack] || $found == inf} {
            continue
        }
        if {$slack > $found + 0.1} {
            error "recover: [get_full_name $pin] reads $slack ps, the worst path through it $found ps"
        }
        set sample_difference [expr {max($sample_difference, abs($slack - $found))}]
        incr sample_pins
    }
}

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

# Master of each swapped cell before the stage
set original [dict create]

proc target_master {inst to} {
    set master [$inst getMaster]
    set name [regsub {_(SL|L)$} [$master getName] "_$to"]
    set target [$::db findMaster $name]
    if {$target eq "NULL" || [get_lib_cells -quiet */$name] eq ""} {
        return ""
    }
    if {[$target getWidth] != [$master getWidth] || [$target getHeight] != [$master getHeight]} {
        return ""
    }
    return $target
}

# A swap also moves paths that do not pass through the cell. Its new input
# capacitance moves the drivers of its inputs, and its new output slew
# reaches paths through the other inputs of the cells that it drives,
# because the timer carries the worst slew of all arcs to an output. Each
# swap is therefore also held to the worst setup at SS and the worst hold at
# FF of every scene, which the timer keeps up to date at little cost.
set scene_limits [list func_slow max $reserve \
                      scan_slow max $reserve \
                      func_fast min [dict get $hold_floors func_fast] \
                      scan_fast min [dict get $hold_floors scan_fast]]

proc scene_worst {scene delay} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $delay]]
}

set scene_current [dict create]
foreach {scene delay bound} $scene_limits {
    dict set scene_current $scene [scene_worst $scene $delay]
}

# Swaps the cell and returns whether the swap stays, with the cell's worst
# setup slack under the new master. The cell must keep the reserve, and no
# scene may fall below its limit, or below its value before the swap where
# that was lower already.
proc output_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set pin [sta::db_to_sta_pin $iterm]
        foreach edge {rise fall} {
            set slew [get_property $pin slew_max_$edge]
            if {[string is double -strict $slew] && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

proc try_swap {inst target {reserve ""}} {
    if {$reserve eq ""} {
        set reserve $::reserve
    }
    set master [$inst getMaster]
    $inst swapMaster $target
    set slack [cell_slack $inst max]
    set keeps [expr {$slack >= $reserve}]
    if {$keeps && $::slew_limit ne ""} {
        set keeps [expr {[output_slew $inst] <= $::slew_limit}]
        if {!$keeps} {
            incr ::slew_undone
        }
    }
    set worst [dict create]
    foreach {scene delay bound} $::scene_limits {
        if {!$keeps} {
            break
        }
        dict set worst $scene [scene_worst $scene $delay]
        set keeps [expr {[dict get $worst $scene] >= min($bound, [dict get $::scene_current $scene])}]
    }
    if {!$keeps} {
        $inst swapMaster $master
        return [list 0 $slack]
    }
    set ::scene_current [dict merge $::scene_current $worst]
    if {![dict exists $::original [$inst getName]]} {
        dict set ::original [$inst getName] [$master getName]
    }
    return [list 1 $slack]
}

# Cells of one threshold that may be swapped, from the most slack down
proc candidates {from} {
    set list {}
    foreach inst [$::block getInsts] {
        if {[threshold [$inst getMaster]] eq $from && [kept_reason $inst] eq ""} {
            lappend list [list $inst [cell_slack $inst max]]
        }
    }
    set list [lsort -real -decreasing -index 1 $list]
    if {$::limit > 0} {
        set list [lrange $list 0 [expr {$::limit - 1}]]
    }
    return $list
}

# A cell under the reserve at the start of the pass is not tried, since
# swaps before it only take slack away.
proc recover_pass {title from to} {
    set begin [clock milliseconds]
    set counts [dict create tried 0 accepted 0 undone 0 below 0 no_target 0]
    foreach entry [candidates $from] {
        lassign $entry inst slack
        set target [target_master $inst $to]
        set reserve [cell_reserve $inst $to]
        if {$target eq ""} {
            dict incr counts no_target
        } elseif {$slack < $reserve} {
            dict incr counts below
        } else {
            dict incr counts tried
            dict incr counts [expr {[lindex [try_swap $inst $target $reserve] 0] ? "accepted" : "undone"}]
        }
    }
    dict set counts seconds [expr {([clock milliseconds] - $begin) / 1000.0}]
    puts "recover: $title $counts"
    return [list $title $counts]
}

# Every cell left at the threshold is tried again, and a cell that keeps the
# reserve now stays swapped. The pass runs again until no cell does, so the
# last round changes nothing and its slacks read at the start still hold for
# the table. Without a table, cells under the reserve are not tried.
proc check_pass {title from to table} {
    set begin [clock milliseconds]
    set counts [dict create tried 0 accepted 0 undone 0 below 0 no_target 0]
    set round 0
    while {1} {
        incr round
        set rows {}
        set swapped 0
        foreach entry [candidates $from] {
            lassign $entry inst before
            set name   [get_full_name [sta::db_to_sta_inst $inst]]
            set master [[$inst getMaster] getName]
            set target [target_master $inst $to]
            if {$target eq ""} {
                lappend rows [list $name $master $before - "no $to master of the same size"]
                dict incr counts no_target
                continue
            }
            if {!$table && $before < $::reserve} {
                dict incr counts below
                continue
            }
            dict incr counts tried
            lassign [try_swap $inst $target] keeps trial
            if {$keeps} {
                dict incr counts accepted
                incr swapped
                continue
            }
            dict incr counts undone
            set note [expr {$trial >= $::reserve ? "another path or hold" : ""}]
            lappend rows [list $name $master $before $trial $note]
        }
        if {$swapped == 0} {
            break
        }
    }
    dict set counts seconds [expr {([clock milliseconds] - $begin) / 1000.0}]
    dict set counts rounds $round
    puts "recover: $title $counts"
    return [list [list $title $counts] $rows]
}

# The LVT cells left are not tried again. On the grade such a pass kept 31
# more swaps for 280 s.
set passes {}
lappend passes [recover_pass "SLVT to LVT" SL L]
lappend passes [recover_pass "LVT to RVT" L R]
lassign [check_pass "SLVT check" SL L 1] pass slvt_rows
lappend passes $pass

set slacks_swapped [scene_slacks]

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------

# The routed wires are extracted again, so that the final figures do not
# rest on the incremental timing of the swaps.
extract_and_read $spef_file

proc hold_failures {} {
    set failures {}
    foreach scene {func_fast scan_fast} {
        set floor [dict get $::hold_floors $scene]
        foreach path [find_timing_paths -scenes $scene -path_delay min -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $floor] {
            if {[sta::time_sta_ui [$path slack]] < $floor} {
                lappend failures $path
            }
        }
    }
    return $failures
}

# Every swap was held to the hold floors, so nothing should fail here. A
# swap speeds a path up only from beside it, where its smaller input
# capacitance speeds up the path's drivers, or at the capture register,
# whose hold time can grow. Those swaps are undone. Swaps on the path itself
# only slow it down and stay.
set hold_undone {}
for {set round 1} {$round <= 5} {incr round} {
    set failures [hold_failures]
    if {[llength $failures] == 0} {
        break
    }
    set undone 0
    foreach path $failures {
        set endpoint [$path endpoint]
        set on_path [dict create]
        foreach point [get_property $path points] {
            set cell [get_property [get_property $point pin] instance]
            if {$cell ne ""} {
                dict set on_path [get_full_name $cell] 1
            }
        }
        set suspects {}
        if {[get_property $endpoint instance] ne ""} {
            lappend suspects [get_property $endpoint instance]
        }
        foreach point [get_property $path points] {
            set net [get_nets -quiet -of_objects [get_property $point pin]]
            if {$net eq ""} {
                continue
            }
            foreach pin [get_pins -quiet -of_objects $net] {
                set cell [get_property $pin instance]
                if {$cell ne "" && ![dict exists $on_path [get_full_name $cell]]} {
                    lappend suspects $cell
                }
            }
        }
        foreach cell $suspects {
            set inst [sta::sta_to_db_inst $cell]
            set name [$inst getName]
            if {[dict exists $original $name]} {
                $inst swapMaster [$db findMaster [dict get $original $name]]
                lappend hold_undone [list [get_full_name $cell] [dict get $original $name] [get_full_name $endpoint]]
                dict unset original $name
                incr undone
            }
        }
    }
    if {$undone == 0} {
        set endpoint [get_full_name [[lindex $failures 0] endpoint]]
        error "recover: hold below its floor at $endpoint, with no swap beside the path"
    }
}
if {[llength [hold_failures]] > 0} {
    error "recover: hold still below its floor after undoing [llength $hold_undone] swaps"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set slacks_after [scene_slacks]
set counts_after [count_thresholds]

set misses {}
foreach scene {func_slow scan_slow} {
    if {[lindex [dict get $slacks_after $scene] 0] < $reserve} {
        lappend misses "$scene setup [lindex [dict get $slacks_after $scene] 0] ps"
    }
}
foreach scene {func_fast scan_fast} {
    if {[lindex [dict get $slacks_after $scene] 1] < [dict get $hold_floors $scene]} {
        lappend misses "$scene hold [lindex [dict get $slacks_after $scene] 1] ps"
    }
}

set lines [list "Leakage recovery, setup reserve $reserve ps at SS, hold floor $hold_floor ps at FF" ""]
lappend lines "Cells per threshold"
lappend lines [format "%-8s %8s %8s" threshold before after]
foreach {flavour label} {SL SLVT L LVT R RVT} {
    lappend lines [format "%-8s %8d %8d" $label [dict get $counts_before $flavour] [dict get $counts_after $flavour]]
}
lappend lines ""

lappend lines "Cells kept at their threshold"
set reasons [dict create]
dict for {name reason} $kept {
    dict incr reasons $reason
}
dict for {reason count} $reasons {
    lappend lines [format "%-16s %8d" $reason $count]
}
if {[llength $named_outside] > 0} {
    lappend lines "Clock tree names outside the traced clock network: [lrange $named_outside 0 19]"
}
lappend lines [format "Paths of the unit registers: %d cells, LVT to RVT with a %s ps reserve" \
                   [dict size $unit_cells] $unit_reserve]
lappend lines ""

lappend lines "Swaps by pass"
lappend lines [format "%-12s %8s %8s %8s %8s %8s %8s" pass tried accepted undone below no_size seconds]
foreach pass $passes {
    lassign $pass title counts
    lappend lines [format "%-12s %8d %8d %8d %8d %8d %8.1f" $title [dict get $counts tried] \
        [dict get $counts accepted] [dict get $counts undone] [dict get $counts below] \
        [dict get $counts no_target] [dict get $counts seconds]]
}
if {$slew_limit ne ""} {
    lappend lines "Swaps undone for an output slew above $slew_limit ps: $slew_undone"
}
lappend lines "Swaps undone for hold: [llength $hold_undone]"
foreach entry $hold_undone {
    lappend lines [format "  %-50s back to %-24s endpoint %s" {*}$entry]
}
lappend lines ""

lappend lines "Worst slack per scene, after the swaps as timed incrementally and after extraction"
lappend lines [format "%-10s %10s %10s %10s   %10s %10s %10s" scene setup_in swaps setup_out hold_in swaps hold_out]
foreach scene $scenes {
    lassign [dict get $slacks_before $scene] setup_before hold_before
    lassign [dict get $slacks_swapped $scene] setup_swapped hold_swapped
    lassign [dict get $slacks_after $scene] setup_after hold_after
    lappend lines [format "%-10s %10.2f %10.2f %10.2f   %10.2f %10.2f %10.2f" $scene $setup_before $setup_swapped \
                       $setup_after $hold_before $hold_swapped $hold_after]
}
lappend lines ""
lappend lines [format "Pin slack read against paths through the pin: %d pins, largest difference %.3f ps" \
                   $sample_pins $sample_difference]
if {$limit > 0} {
    lappend lines "Trial run, $limit cells at most per pass"
}
lappend lines [format "Run time %d s" [expr {[clock seconds] - $start}]]
if {[llength $misses] > 0} {
    lappend lines "FAIL: [join $misses {, }]"
}
set report [open $report_file w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

# Every SLVT cell left, with its slack and its slack with LVT
set table [open $cells_file w]
puts $table [format "%-60s %-24s %10s %10s  %s" cell master slack_ps trial_ps note]
foreach row $slvt_rows {
    lassign $row name master before trial note
    set before [expr {$before == inf ? "untimed" : [format %.1f $before]}]
    set trial  [expr {$trial eq "-" || $trial == inf ? $trial : [format %.1f $trial]}]
    puts $table [format "%-60s %-24s %10s %10s  %s" $name $master $before $trial $note]
}
foreach inst [$block getInsts] {
    if {[threshold [$inst getMaster]] ne "SL"} {
        continue
    }
    set reason [kept_reason $inst]
    if {$reason ne "" && $reason ne "no logic"} {
        set slack [cell_slack $inst max]
        set slack [expr {$slack == inf ? "untimed" : [format %.1f $slack]}]
        puts $table [format "%-60s %-24s %10s %10s  %s" [get_full_name [sta::db_to_sta_inst $inst]] \
            [[$inst getMaster] getName] $slack - "kept: $reason"]
    }
}
close $table

if {[llength $misses] > 0} {
    error "recover: [join $misses {, }]"
}

write_db $::env(RECOVER_OUT_DB)
