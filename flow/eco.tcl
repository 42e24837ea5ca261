# ==============================================================================
# eco.tcl
# Timing ECO on the routed database
# ==============================================================================

# Setup is repaired at SS and hold at FF, in both modes at once, on the
# routed wires' own extraction. Only the nets whose pins changed are routed
# again. The hold target lies above the 5 ps that the block keeps for flat
# timing at the chip top, because the sign-off extraction reads the scan
# input paths about 4 ps shorter at FF than this one.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set report_file  $::env(REPORTS_DIR)/5_4_eco.rpt
set spef_file    $::env(RESULTS_DIR)/5_4_eco.spef

# ------------------------------------------------------------------------------
# Libraries, design and scenes
# ------------------------------------------------------------------------------

set slow_libs $::env(SLOW_LIB_FILES)
set fast_libs $::env(FAST_LIB_FILES)
foreach lib [lsort -unique [concat $slow_libs $fast_libs]] {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb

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

# ------------------------------------------------------------------------------
# Timing summary
# ------------------------------------------------------------------------------

# Setup counts at SS and hold at FF. The other corner is shown for reference.
proc extract_and_read {spef_file} {
    extract_parasitics
    write_spef $spef_file
    read_spef $spef_file
}

proc worst_path {scene delay} {
    set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "eco: no $delay path in scene $scene"
    }
    return [lindex $paths 0]
}

proc count_below {scene delay margin} {
    set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max $margin]
    return [llength $paths]
}

proc timing_table {title setup_margin hold_margin} {
    set lines [list $title]
    lappend lines [format "%-10s %10s %8s %10s %8s  %s" scene setup_ps below hold_ps below "worst hold endpoint"]
    foreach scene $::scenes {
        set setup [worst_path $scene max]
        set hold  [worst_path $scene min]
        lappend lines [format "%-10s %10.1f %8d %10.1f %8d  %s" $scene \
            [sta::time_sta_ui [$setup slack]] [count_below $scene max $setup_margin] \
            [sta::time_sta_ui [$hold slack]] [count_below $scene min $hold_margin] \
            [get_full_name [$hold endpoint]]]
    }
    lappend lines ""
    return [join $lines "\n"]
}

proc misses {setup_margin hold_margin} {
    set count 0
    foreach scene {func_slow scan_slow} {
        incr count [count_below $scene max $setup_margin]
    }
    foreach scene {func_fast scan_fast} {
        incr count [count_below $scene min $hold_margin]
    }
    return $count
}

extract_and_read $spef_file
set before [timing_table "Before the ECO (setup margin $setup_margin ps, hold margin $hold_margin ps)" \
                $setup_margin $hold_margin]
puts $before
set report [open $report_file w]
puts $report $before
close $report

# ------------------------------------------------------------------------------
# Nothing to repair
# ------------------------------------------------------------------------------

if {[misses $setup_margin $hold_margin] == 0} {
    puts "eco: every scene meets its margin, nothing to repair; the routed database passes unchanged"
    set report [open $report_file a]
    puts $report "Nothing to repair: the routed database passes unchanged."
    close $report
    detailed_route -check_only -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt
    write_db $::env(RESULTS_DIR)/5_route.odb
    exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Each net's pins and their cells' places, to find the nets that the repair
# touches. Cells that keep their master are locked while the new ones are
# legalized, so the routed wires around them stay valid.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    return [lsort $pins]
}

set block [ord::get_db_block]
set signatures [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set signatures [$net getName] [net_signature $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Logic stays as it is: no pin swaps, buffer removal or rebuilt cones, so
# every change is a new buffer or a new size.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_remap -skip_buffer_removal \
    -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_size_down -verbose

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend moved $inst
        }
    }
}
detailed_placement
foreach inst $moved {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "eco: $touched nets changed and are routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

extract_and_read $spef_file
set after [timing_table "After the ECO, $touched nets routed again" $setup_margin $hold_margin]
puts $after
set report [open $report_file a]
puts $report $after
close $report

write_db $::env(RESULTS_DIR)/5_route.odb
