# ==============================================================================
# compare_slack.tcl
# Port slack of the model against the block
# ==============================================================================

# The model may read at most 15 ps more slack than the block, and at most
# 30 ps less. The block's clock ports carry the port driver's late delay
# (about 24 ps at SS) into a routed clock net and the wrapper's only into one
# model pin (about 18 ps), so the model reads some 5 ps more on every path
# that the block launches, and the early and late clock derates add a few
# more. The reset bound of the chip top's constraints is cut by a register
# arrival that includes the driver, which makes the model about 20 ps
# pessimistic there.
set optimism_limit  15.0
set pessimism_limit 30.0

set dir [lindex $argv 0]

proc read_slacks {file} {
    set in [open $file r]
    set slacks {}
    while {[gets $in line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 3]]} {
            error "compare_slack: cannot read '$line' in $file"
        }
        lassign $fields group check corner slack port
        dict set slacks "$group $check $corner" [list $slack $port]
    }
    close $in
    return $slacks
}

set failed 0
puts [format "%-14s %-6s %-6s %10s %10s %10s  %s" group check corner block model difference port]
foreach tag {ss ff} {
    set block [read_slacks $dir/block_$tag.tsv]
    set model [read_slacks $dir/model_$tag.tsv]
    if {![dict size $block]} {
        error "compare_slack: $dir/block_$tag.tsv is empty"
    }
    foreach key [lsort -unique [concat [dict keys $block] [dict keys $model]]] {
        if {![dict exists $block $key] || ![dict exists $model $key]} {
            puts "compare_slack: $key is missing on one side"
            set failed 1
            continue
        }
        lassign [dict get $block $key] block_slack port
        set model_slack [lindex [dict get $model $key] 0]
        set difference [expr {$model_slack - $block_slack}]
        set mark ""
        if {$difference > $optimism_limit} {
            set mark "  OPTIMISTIC"
        } elseif {$difference < -$pessimism_limit} {
            set mark "  PESSIMISTIC"
        }
        if {$mark ne ""} {
            set failed 1
        }
        puts [format "%-14s %-6s %-6s %10.1f %10.1f %10.1f  %s%s" {*}$key $block_slack $model_slack $difference $port $mark]
    }
}

if {$failed} {
    puts "compare_slack: FAIL"
    exit 1
}
puts "compare_slack: pass, every model slack from $pessimism_limit ps below to $optimism_limit ps above the block's"
