# ==============================================================================
# metal_route.tcl
# Routes the touched nets around every other wire
# ==============================================================================

read_db $::env(METAL_LOGIC_DB)
set block [ord::get_db_block]
set tech  [$block getTech]

set touched [dict create]
set list_file [open $::env(METAL_TOUCHED)]
foreach name [split [string trim [read $list_file]] "\n"] {
    if {[$block findNet $name] eq "NULL"} {
        error "metal: no net $name"
    }
    dict set touched $name 1
}
close $list_file

# ------------------------------------------------------------------------------
# Held wires
# ------------------------------------------------------------------------------

# The router moves neighbours of the nets it routes and ignores FIXED wires,
# so every other routed net is made special for the session, with its
# shapes copied as special wires. Its own wire is detached and attached
# again once the touched nets are routed.
set held {}
set shape [odb::dbShape]
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
}
puts "metal: [llength $held] nets held, $shapes shapes"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set_routing_layers -signal $::env(METAL_MIN_LAYER)-$::env(METAL_MAX_LAYER)
global_route -congestion_report_file $::env(METAL_REPORTS)/metal_congestion.rpt
detailed_route -output_drc $::env(METAL_REPORTS)/metal_route_drc.rpt \
    -bottom_routing_layer $::env(METAL_MIN_LAYER) -top_routing_layer $::env(METAL_MAX_LAYER) \
    -droute_end_iter 64 -verbose 1

# ------------------------------------------------------------------------------
# Held wires back
# ------------------------------------------------------------------------------

foreach pair $held {
    lassign $pair net wire
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
}

set unrouted {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
    }
}
if {[llength $unrouted] > 0} {
    error "metal: unrouted nets: $unrouted"
}

write_db $::env(METAL_ROUTE_DB)
