# ==============================================================================
# hold_area.tcl
# Hold buffer area as a share of cell area
# ==============================================================================

set limit_pct 7.0

source [file join [file dirname [info script]] read_layout.tcl]

set prefix  $::env(HOLD_PREFIX)
set masters $::env(HOLD_MASTERS)

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

set cell_area  0.0
set hold_area  0.0
set hold_count 0
set by_master  [dict create]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master]} {
        continue
    }
    set area [master_area_um2 $master]
    set cell_area [expr {$cell_area + $area}]
    if {![string match "${prefix}*" [$inst getName]]} {
        continue
    }

    set name [$master getName]
    set known 0
    foreach pattern $masters {
        if {[string match $pattern $name]} {
            set known 1
        }
    }
    if {!$known} {
        error "[$inst getName] carries the hold prefix but its master $name is not a buffer ($masters)"
    }

    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr by_master $name
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts [format "%-28s %8s" master buffers]
foreach name [lsort [dict keys $by_master]] {
    puts [format "%-28s %8d" $name [dict get $by_master $name]]
}

# Repair always inserts some buffers against the early macro groups, so none
# at all means the prefix has changed or the database is from before repair.
if {$hold_count == 0} {
    puts "hold_buffer_area: no instance named ${prefix}* among [llength [$block getInsts]], so the hold buffers cannot be told apart FAIL"
    exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
set verdict [expr {$share < $limit_pct ? "PASS" : "FAIL"}]
puts [format "hold_buffer_area: %d hold buffers, %.1f of %.1f um2 cell area, %.2f%% (limit under %.0f%%) %s" \
    $hold_count $hold_area $cell_area $share $limit_pct $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
