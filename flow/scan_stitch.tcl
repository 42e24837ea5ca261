# ==============================================================================
# scan_stitch.tcl
# Stitches the scan chains by location, one domain each
# ==============================================================================

# The flow sources this inside a procedure, so the names that the procedures
# below share are declared global.
global sync_instances row_height

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------------------

# With every pin fixed the flow skips this placement, so a plain one is run
# here to give the flops their places. The timing-driven one starts afresh.
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > [llength [$block getInsts]] / 2} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# ------------------------------------------------------------------------------
# Synchronizer flops
# ------------------------------------------------------------------------------

# A chain must not begin or end inside a sync_cell or reset_sync, so their
# instance names are read from the RTL. Only macros are in the skew schedule,
# so no flop is held back for that.
set sync_instances [dict create]
foreach file [glob -directory $::env(RTL_DIR) *.sv] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {match instance} [regexp -all -inline {\m(?:sync_cell|reset_sync)\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
        dict set sync_instances $instance 1
    }
}
if {[dict size $sync_instances] == 0} {
    error "scan_stitch: no sync_cell or reset_sync instance in $::env(RTL_DIR)"
}

proc is_synchronizer {name} {
    foreach part [split [string map {\\ {}} $name] ./] {
        regsub {\[\d+\]$} $part {} part
        if {[dict exists $::sync_instances $part]} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Flops by clock domain
# ------------------------------------------------------------------------------

set domain_clocks [dict create core clk_core pix clk_pix ring clk_ring]
set chain_domains $::env(SCAN_CHAIN_DOMAINS)
if {[llength $chain_domains] != $::env(SCAN_CHAINS)} {
    error "scan_stitch: [llength $chain_domains] chain domains for $::env(SCAN_CHAINS) chains"
}

set flops_of [dict create]
set domain_of [dict create]
dict for {domain clock} $domain_clocks {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        if {![string match SDFH* [$master getName]]} {
            error "scan_stitch: [$inst getName] is not a scan flop"
        }
        if {[dict exists $domain_of $inst]} {
            error "scan_stitch: [$inst getName] is clocked by [dict get $domain_of $inst] and $clock"
        }
        dict set domain_of $inst $clock
        set box [$inst getBBox]
        lappend flops [list $inst \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    dict set flops_of $domain $flops
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $domain_of $inst]} {
            error "scan_stitch: [$inst getName] is in no clock domain"
        }
    }
}

# Chains in proportion to the flop counts, for the record
set total [dict size $domain_of]
set shares {}
dict for {domain flops} $flops_of {
    lappend shares [format "%s %d flops, %.2f chains" $domain [llength $flops] \
        [expr {$::env(SCAN_CHAINS) * [llength $flops] / double($total)}]]
}
puts "scan_stitch: [join $shares {; }]"

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# Each domain is cut into stripes of equal count from west to east. A chain
# runs up the west half of its stripe and down the east half, row by row, so
# that it starts and ends near the scan pins on the south edge.
set row_height 5.4

proc snake {flops upward} {
    set rows [dict create]
    foreach flop $flops {
        dict lappend rows [expr {int(floor([lindex $flop 2] / $::row_height))}] $flop
    }
    set keys [lsort -integer [dict keys $rows]]
    if {!$upward} {
        set keys [lreverse $keys]
    }
    set order {}
    set rising 1
    foreach row $keys {
        set sorted [lsort -real -index 1 [dict get $rows $row]]
        if {!$rising} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}$sorted
        set rising [expr {!$rising}]
    }
    return $order
}

# Moves a synchronizer flop away from the chain's first or last place.
proc clear_end {chain from step} {
    set index $from
    while {[is_synchronizer [[lindex $chain $index 0] getName]]} {
        incr index $step
        if {$index < 0 || $index >= [llength $chain]} {
            error "scan_stitch: a chain holds only synchronizer flops"
        }
    }
    set swap [lindex $chain $index]
    lset chain $index [lindex $chain $from]
    lset chain $from $swap
    return $chain
}

set chains {}
dict for {domain flops} $flops_of {
    set stripes [llength [lsearch -all $chain_domains $domain]]
    if {$stripes == 0} {
        if {[llength $flops]} {
            error "scan_stitch: $domain has [llength $flops] flops and no chain"
        }
        continue
    }
    set by_x [lsort -real -index 1 $flops]
    set count [llength $by_x]
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set first [expr {$stripe * $count / $stripes}]
        set last  [expr {($stripe + 1) * $count / $stripes - 1}]
        set members [lrange $by_x $first $last]
        set half [expr {[llength $members] / 2}]
        set chain [concat [snake [lrange $members 0 [expr {$half - 1}]] 1] \
                          [snake [lrange $members $half end] 0]]
        set chain [clear_end $chain 0 1]
        set chain [clear_end $chain [expr {[llength $chain] - 1}] -1]
        dict lappend chains $domain $chain
    }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# Removes a net left without loads, and its buffer or tie driver, back to the
# first net that still has other loads.
proc remove_dangling {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
        set iterms [$net getITerms]
        if {[llength $iterms] == 0} {
            odb::dbNet_destroy $net
            return
        }
        if {![[lindex $iterms 0] isOutputSignal]} {
            return
        }
        set driver [[lindex $iterms 0] getInst]
        if {![regexp {^(BUF|TIE|INV)} [[$driver getMaster] getName]]} {
            error "scan_stitch: [$driver getName] drove a scan output"
        }
        set input [$driver findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

set stitched 0
set index 0
foreach domain $chain_domains {
    set chain [lindex [dict get $chains $domain] 0]
    dict set chains $domain [lrange [dict get $chains $domain] 1 end]

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }

    foreach flop $chain {
        set inst [lindex $flop 0]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            error "scan_stitch: SI of [$inst getName] is already connected"
        }
        $si connect $previous
        set previous [net_of [$inst findITerm QN] "[$inst getName]_scan"]
        incr stitched
    }

    # Whatever held scan_out low (a tie, or a buffer from a shared tie) goes
    # once the chain drives the port.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        remove_dangling $old_net
    }
    $scan_out connect $previous

    puts [format "scan_stitch: chain %2d %-4s %5d flops, from %s to %s" $index $domain [llength $chain] \
        [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
    incr index
}

if {$stitched != $scan_flops} {
    error "scan_stitch: $stitched of $scan_flops scan flops stitched"
}

# The enable's tree is built after the timing-driven placement, and repair
# keeps off the net until then.
[[$block findBTerm scan_en] getNet] setDoNotTouch true
