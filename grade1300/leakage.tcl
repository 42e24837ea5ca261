# ==============================================================================
# leakage.tcl
# Leakage power of a routed layout at TT
# ==============================================================================

source [file join [file dirname [info script]] .. flow checks read_timing.tcl]

# Leakage does not depend on activity, so the default activity serves.
with_output_to_variable text {report_power -digits 6}

set leakage [dict create]
foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Total)\s+\S+\s+\S+\s+(\S+)\s+\S+} $line -> group value]} {
        dict set leakage $group $value
    }
}
foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $leakage $group] || ![string is double -strict [dict get $leakage $group]]} {
        error "leakage: no $group line in report_power"
    }
}

set cells [expr {[dict get $leakage Sequential] + [dict get $leakage Combinational] + [dict get $leakage Clock]}]
set output [open $::env(LEAKAGE_REPORT) w]
puts $output [format "cells_uw %.1f  macros_uw %.1f  total_uw %.1f" [expr {$cells * 1e6}] \
    [expr {[dict get $leakage Macro] * 1e6}] [expr {[dict get $leakage Total] * 1e6}]]
close $output
puts "leakage: written to $::env(LEAKAGE_REPORT)"
