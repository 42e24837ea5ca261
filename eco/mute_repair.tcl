# ==============================================================================
# mute_repair.tcl
# Timing repair of the display mute ECO
# ==============================================================================

# Setup is repaired at SS and hold at FF in both modes, on the routed wires'
# own extraction, with the margins of the release's timing ECO. Cells of
# release 1.0 keep their masters and places: repair may only buffer nets and
# size the cells that the ECO added.
source $::env(ECO_SCRIPTS)/eco_place.tcl

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set report_file  $::env(REPORTS_DIR)/5_4_mute_repair.rpt
set spef_file    $::env(RESULTS_DIR)/5_4_mute_repair.spef
set eco_added    {}
set eco_removed  {}

# ------------------------------------------------------------------------------
# Libraries, design and scenes
# ------------------------------------------------------------------------------

set slow_libs $::env(SLOW_LIB_FILES)
set fast_libs $::env(FAST_LIB_FILES)
foreach lib [lsort -unique [concat $slow_libs $fast_libs]] {
    read_liberty $lib
}

read_db $::env(RESULTS_DIR)/5_1_mute_logic.odb
set block [ord::get_db_block]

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
    lappend lines [format "%-10s %10s %8s %10s %8s  %s" scene setup_ps below hold_ps below "worst setup endpoint"]
    foreach scene $::scenes {
        set setup [worst_path $scene max]
        set hold  [worst_path $scene min]
        lappend lines [format "%-10s %10.1f %8d %10.1f %8d  %s" $scene \
            [sta::time_sta_ui [$setup slack]] [count_below $scene max $setup_margin] \
            [sta::time_sta_ui [$hold slack]] [count_below $scene min $hold_margin] \
            [get_full_name [$setup endpoint]]]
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
set before [timing_table "After the logic change (setup margin $setup_margin ps, hold margin $hold_margin ps)" \
                $setup_margin $hold_margin]
puts $before
set report [open $report_file w]
puts $report $before
close $report

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The logic stage lists the cells that it added.
set channel [open $::env(RESULTS_DIR)/5_1_mute_logic.cells]
set added_cells [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
    dict set added_cells $name 1
}
close $channel

set signatures [eco_signatures]
set masters [dict create]
set release_cells {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {![dict exists $added_cells [$inst getName]] && ![eco_is_filler $inst]} {
        lappend release_cells $inst
    }
}
set_dont_touch $release_cells

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Slew, capacitance and fanout of the new nets first, then timing
repair_design -verbose
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_remap -skip_buffer_removal \
    -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_size_down -verbose
unset_dont_touch $release_cells

# New buffers and resized ECO cells go to the filler sites nearest to where
# repair put them, since repair places a buffer along the wire it splits.
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        continue
    }
    if {[dict exists $masters $name] && ![dict exists $added_cells $name]} {
        error "eco: $name of release 1.0 was resized"
    }
    set box [$inst getBBox]
    lappend moved [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    $inst setPlacementStatus NONE
}
eco_index_rows
foreach entry $moved {
    eco_place_near {*}$entry
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set changed [eco_unroute_changed $signatures]
puts "eco: [llength $moved] cells added or resized, [llength $changed] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_mute_repair_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

extract_and_read $spef_file
set after [timing_table "After the repair, [llength $moved] cells added or resized, [llength $changed] nets routed again" \
               $setup_margin $hold_margin]
puts $after
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -violators}
set report [open $report_file a]
puts $report $after
puts $report "Slew and capacitance violators:"
puts $report [expr {[string trim $electrical] eq "" ? "  none" : $electrical}]
close $report

write_db $::env(RESULTS_DIR)/5_route.odb
