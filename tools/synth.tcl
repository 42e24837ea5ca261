# ==============================================================================
# synth.tcl
# gatesyn script, RTL to ASAP7 netlist
# ==============================================================================

set out_dir $::env(SYNTH_DIR)
set top     orizaba_vmf

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Standard cells first, since the first library sets the units (ps, fF).
read_liberty {*}$::env(SYNTH_CELL_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)

set_dont_use $::env(SYNTH_DONT_USE)

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# Registers keep their RTL names and polarity, and constant or equal ones stay,
# so that the netlist pairs register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# RTL and constraints
# ------------------------------------------------------------------------------

set include_options {}
foreach folder $::env(SYNTH_INCLUDE_DIRS) {
    lappend include_options -include $folder
}

read_rtl -top $top -parameter LANES=$::env(LANES) {*}$include_options {*}$::env(SYNTH_RTL_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Clock gates stay, an always-enabled one included.
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {$master ne "" && [string match ICG* [get_name $master]]} {
        lappend clock_gates $cell
    }
}
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Inner stages guide the equivalence check.
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES_DIR)

write_netlist $out_dir/$top.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results      > $out_dir/results.txt
report_estimate     > $out_dir/estimate.txt
report_cell_usage   > $out_dir/cells.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt

proc file_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

report_design_area > $out_dir/area.txt
regexp {([0-9]+\.?[0-9]*)} [file_text $out_dir/area.txt] -> area

set summary [open $out_dir/summary.txt w]
puts $summary [format "%-24s %s" lanes $::env(LANES)]

# Cell count by threshold voltage
set flavours [dict create R 0 L 0 SL 0 other 0]
set total 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        set flavour other
    }
    dict incr flavours $flavour
    incr total
}
puts $summary [format "%-24s %d" cells $total]
foreach flavour {R L SL other} {
    set count [dict get $flavours $flavour]
    puts $summary [format "%-24s %6d  %5.1f%%" cells_$flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $summary [format "%-24s %.1f" area_um2 $area]

# Worst setup slack by capturing clock, ideal clocks
foreach clock [all_clocks] {
    set name [get_name $clock]
    report_checks -to $clock -path_count 5 > $out_dir/paths_$name.txt
    if {[regexp {slack\s+(-?[0-9.]+)} [file_text $out_dir/paths_$name.txt] -> slack]} {
        puts $summary [format "%-24s %.1f" wns_${name}_ps $slack]
    } else {
        puts $summary [format "%-24s %s" wns_${name}_ps none]
    }
}
close $summary
