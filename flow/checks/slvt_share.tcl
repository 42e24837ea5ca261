# ==============================================================================
# slvt_share.tcl
# Share of SLVT cells among standard cells
# ==============================================================================

set limit_pct 35.0

source [file join [file dirname [info script]] read_layout.tcl]

# ------------------------------------------------------------------------------
# Count by threshold flavour
# ------------------------------------------------------------------------------

set counts [dict create R 0 L 0 SL 0 SRAM 0]
set total  0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master]} {
        continue
    }
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} {
        error "[$inst getName]: master $name has no ASAP7 threshold suffix"
    }
    dict incr counts $flavour
    incr total
}

if {$total == 0} {
    error "$::env(CHECK_DEF) holds no standard cell"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts [format "%-8s %8s %8s" flavour cells share]
foreach flavour {R L SL SRAM} {
    set count [dict get $counts $flavour]
    puts [format "%-8s %8d %7.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}

set slvt    [dict get $counts SL]
set share   [expr {100.0 * $slvt / $total}]
set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "slvt_share: %d of %d cells SLVT, %.2f%% (limit %.0f%%) %s" \
    $slvt $total $share $limit_pct $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
