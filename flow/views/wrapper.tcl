# ==============================================================================
# wrapper.tcl
# Chip top stand-in that instances the block as one cell
# ==============================================================================

# Writes module orizaba_vmf_wrapper with the ports of the block's netlist, each
# wired to the same pin of u_block. Returns the ports as a dict of name and
# direction, with buses expanded bit by bit.
proc write_wrapper {netlist wrapper} {
    set in [open $netlist r]
    set declarations {}
    set ports {}
    set inside 0
    while {[gets $in line] >= 0} {
        if {[regexp {^module orizaba_vmf\M} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
            break
        } elseif {$inside && [regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;\s*$} $line -> direction high low name]} {
            lappend declarations [list $direction $high $low $name]
        }
    }
    close $in
    if {![llength $declarations]} {
        error "wrapper: no ports of module orizaba_vmf in $netlist"
    }

    set out [open $wrapper w]
    puts $out "module orizaba_vmf_wrapper ([join [lmap port $declarations { lindex $port 3 }] {, }]);"
    foreach port $declarations {
        lassign $port direction high low name
        if {$high eq ""} {
            puts $out "  $direction $name;"
            dict set ports $name $direction
        } else {
            puts $out "  $direction \[$high:$low\] $name;"
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
    }
    set pins [lmap port $declarations { format ".%s(%s)" [lindex $port 3] [lindex $port 3] }]
    puts $out "  orizaba_vmf u_block ([join $pins {, }]);"
    puts $out "endmodule"
    close $out
    return $ports
}
