# ==============================================================================
# path_classes.tcl
# Worst setup slack of each clk_core path class
# ==============================================================================

# A placed database is timed with ideal clocks and placement estimates, a
# routed layout with its tree and extracted parasitics.
if {[info exists ::env(CLASSES_DB)]} {
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty $lib
    }
    read_db $::env(CLASSES_DB)
    read_sdc $::env(CLASSES_SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} else {
    source [file join [file dirname [info script]] .. flow checks read_timing.tcl]
}

set output [open $::env(PATHS_REPORT) w]

# Worst path of a selection, from report_checks' text
proc worst_path {args} {
    with_output_to_variable text [list report_checks -path_delay max {*}$args -format full -digits 2]
    set start ""
    set end ""
    foreach line [split $text "\n"] {
        if {[regexp {^Startpoint: (\S+)} $line -> name]} {
            set start $name
        } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
            set end $name
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
            return [list $slack $start $end]
        }
    }
    return {}
}

proc cells_of {master} {
    return [get_cells -hierarchical * -filter "ref_name == $master"]
}

set burst_buffers [cells_of fakeram7_64x256]
set line_buffers  [cells_of fakeram_256x128]
set core_clock    [get_clocks clk_core]
set axi_inputs    [get_ports m_axi_* -filter "direction == input"]
set axi_outputs   [get_ports m_axi_* -filter "direction == output"]
set gate_enables  [get_pins -hierarchical */ENA]

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

set classes [list \
    axi_inputs        [list -from $axi_inputs] \
    axi_outputs       [list -to $axi_outputs] \
    burst_buffer_in   [list -from $core_clock -to $burst_buffers] \
    burst_buffer_out  [list -from $burst_buffers] \
    line_buffer_in    [list -from $core_clock -to $line_buffers] \
    line_buffer_out   [list -from $line_buffers] \
    clock_gate_enable [list -from $core_clock -to $gate_enables] \
    core_reset        [list -from [get_ports rst_core_n]] \
    core_to_pix       [list -from $core_clock -to [get_clocks clk_pix]] \
    fifo_to_pix_data  [list -from $core_clock -to [get_cells u_timing_generator.pix_data*]] \
    write_pointer     [list -from $core_clock -to [get_cells u_pixel_fifo.u_write_pointer_sync.stage1*]] \
    pix_to_core       [list -from [get_clocks clk_pix] -to $core_clock] \
    read_pointer      [list -from [get_clocks clk_pix] -to [get_cells u_pixel_fifo.u_read_pointer_sync.stage1*]] \
    core_to_ring      [list -from $core_clock -to [get_clocks clk_ring]] \
    ring_to_core      [list -from [get_clocks clk_ring] -to $core_clock] \
    core_scan_ports   [list -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                                            scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
                                            scan_out[13]}]]]

foreach unit {u_axi_read_manager u_qos_arbiter g_port u_main_zoom u_pip_scaler u_overlay u_blender u_frame_control
              u_pixel_fifo} {
    lappend classes core_$unit [list -from $core_clock -to [get_cells -hierarchical ${unit}*]]
}

puts $output [format "%-26s %9s  %s" class slack_ps "startpoint -> endpoint"]
foreach {class selection} $classes {
    set path [worst_path {*}$selection]
    if {[llength $path] == 0} {
        error "path_classes: no path in class $class"
    }
    lassign $path slack start end
    puts $output [format "%-26s %9.1f  %s -> %s" $class $slack $start $end]
}

close $output
puts "path_classes: written to $::env(PATHS_REPORT)"
