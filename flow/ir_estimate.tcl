# ==============================================================================
# ir_estimate.tcl
# Static drop estimate of a grid variant on a placed or routed database
# ==============================================================================

# Used while shaping the grid: the grid of the database is taken off and
# built again from PDN_VARIANT (default: the flow's own grid script), cell
# power comes from an instance power table (instance, cell, internal,
# switching, leakage and total in W, with a header), and each supply is fed
# over its M9 block pins as in the sign-off's static analysis. It judges a
# grid in about a minute a net, but it is an estimate, not the sign-off.
#
# Environment: ESTIMATE_DB, POWER_TABLE, LIMITS_FILE, ESTIMATE_REPORT and
# PDN_VARIANT (optional)

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ESTIMATE_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

if {[info exists ::env(PDN_VARIANT)] && $::env(PDN_VARIANT) ne ""} {
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
        }
    }
    source $::env(PDN_VARIANT)
    pdngen
}

# ------------------------------------------------------------------------------
# Resistance per square and per cut
# ------------------------------------------------------------------------------

# The platform gives M8 and M9 none, and the stock values of the lower layers
# are estimates for signal wires. These are the values of the sign-off's
# static analysis, as its report lists them.
set ohms {
    M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
    M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
}
dict for {layer value} $ohms {
    [$tech findLayer $layer] setResistance $value
}

# ------------------------------------------------------------------------------
# Instance power
# ------------------------------------------------------------------------------

set table [open $::env(POWER_TABLE) r]
gets $table header
if {[lindex [split $header "\t"] end] ne "total_w"} {
    error "ir_estimate: $::env(POWER_TABLE) has no total_w column"
}
set watts [dict create]
while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    dict set watts [lindex $fields 0] [lindex $fields end]
}
close $table

# The SRAM views carry no power of their own. The specification states each
# macro's power (macro_mw in the limits file), which comes on top.
set macro_watts [dict create]
set limits [open $::env(LIMITS_FILE) r]
while {[gets $limits line] >= 0} {
    if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $line -> master mw]} {
        dict set macro_watts $master [expr {$mw * 1e-3}]
    }
}
close $limits
if {[dict size $macro_watts] == 0} {
    error "ir_estimate: no macro_mw in $::env(LIMITS_FILE)"
}

set found 0
set total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        set power [dict get $watts $name]
        incr found
    } else {
        set power 0.0
    }
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_watts $master]} {
        set power [expr {$power + [dict get $macro_watts $master]}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total [expr {$total + $power}]
}
puts "ir_estimate: $found of [llength [$block getInsts]] instances in the table, [format %.1f [expr {$total * 1e3}]] mW"
if {$found == 0} {
    error "ir_estimate: no instance of the database is in the table"
}

# ------------------------------------------------------------------------------
# Analysis per supply
# ------------------------------------------------------------------------------

set report [open $::env(ESTIMATE_REPORT) w]
foreach {name volts} {VDD 0.7 VSS 0.0} {
    set_pdnsim_net_voltage -net $name -voltage $volts
}
foreach name {VDD VSS} {
    analyze_power_grid -net $name -voltage_file $::env(ESTIMATE_REPORT).$name.csv
    set worst 0.0
    set place ""
    set csv [open $::env(ESTIMATE_REPORT).$name.csv r]
    gets $csv
    while {[gets $csv line] >= 0} {
        lassign [split $line ","] inst term layer x y voltage
        set drop [expr {$name eq "VDD" ? 0.7 - $voltage : $voltage}]
        if {$drop > $worst} {
            set worst $drop
            set place "$inst ($x, $y)"
        }
    }
    close $csv
    puts $report [format "%s %.2f %% %.1f mV at %s" $name [expr {$worst / 0.7 * 100}] [expr {$worst * 1e3}] $place]
}
close $report
