# ==============================================================================
# port_slack.tcl
# Worst slack of each port group, block or model
# ==============================================================================

set corner $::env(VIEW_CORNER)
set side   $::env(SLACK_SIDE)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

# The block is timed as sign-off times it. The model sits in the wrapper under
# the chip top's constraints, with the block's own port driver and load.
if {$side eq "block"} {
    read_db $::env(VIEW_DB)
    set ::clock_tree_built 1
    read_sdc $::env(SLACK_BLOCK_SDC)
    read_spef $::env(SLACK_BLOCK_SPEF)
} elseif {$side eq "model"} {
    source [file join [file dirname [info script]] wrapper.tcl]
    write_wrapper $::env(SLACK_NETLIST) $::env(SLACK_WRAPPER)
    read_liberty $::env(SLACK_MODEL)
    read_verilog $::env(SLACK_WRAPPER)
    link_design orizaba_vmf_wrapper
    read_sdc $::env(SLACK_TOP_SDC)
    # The model's clock tree delays count only on a propagated clock.
    set_propagated_clock [all_clocks]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
    set_load 5.0 [all_outputs]
} else {
    error "port_slack: SLACK_SIDE is $side, not block or model"
}

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------

set groups [list \
    axi_inputs    from [get_ports m_axi_* -filter "direction == input"] \
    axi_outputs   to   [get_ports m_axi_* -filter "direction == output"] \
    pixel_outputs to   [get_ports pix_*] \
    ring_inputs   from [get_ports ring_in_*] \
    ring_outputs  to   [get_ports ring_out_*] \
    scan_inputs   from [get_ports scan_in*] \
    scan_outputs  to   [get_ports scan_out*] \
    resets        from [get_ports rst_*]]

# Setup is judged at SS and hold at FF.
set delay [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $delay]

set report [open $::env(SLACK_REPORT) w]
foreach {group way ports} $groups {
    # Resets have no hold relation to any clock.
    if {$group eq "resets" && $check eq "hold"} {
        continue
    }
    set ends [find_timing_paths -$way $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "port_slack: no $check path $way the $group ports"
    }
    set worst ""
    foreach end $ends {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    set pin [get_property $worst [dict get {from startpoint to endpoint} $way]]
    puts $report [format "%s\t%s\t%s\t%.1f\t%s" $group $check $corner \
        [sta::time_sta_ui [$worst slack]] [get_full_name $pin]]
}
close $report
