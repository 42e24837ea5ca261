# ==============================================================================
# route_gate.tcl
# Routed layout gate: macros, supplies, unrouted nets
# ==============================================================================

source [file join [file dirname [info script]] read_layout.tcl]

set failures 0

# ------------------------------------------------------------------------------
# Placement and macros
# ------------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    puts "FAIL placement  $message"
    incr failures
} else {
    puts "ok   placement  legal"
}

set die [$block getDieArea]
set illegal 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin]
                      && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    if {![$inst isFixed] || !$inside} {
        puts "FAIL macro      [$inst getName] status [$inst getPlacementStatus] inside $inside"
        incr illegal
    }
}
if {$illegal == 0} {
    puts "ok   macros     every macro fixed inside the die"
}
incr failures $illegal

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# Every supply pin of every instance must sit on a supply net.
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            if {$floating < 5} {
                puts "FAIL supply     [$inst getName]/[$mterm getName] is not on a supply net"
            }
            incr floating
        }
    }
}
if {$floating == 0} {
    puts "ok   supplies   every supply pin is on a supply net"
}
incr failures $floating

foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
        puts "FAIL grid       $net_name: $message"
        incr failures
    } else {
        puts "ok   grid       $net_name connected"
    }
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# A signal net with two or more terminals and no wire is unrouted.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terminals < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        if {$unrouted < 5} {
            puts "FAIL unrouted   [$net getName]"
        }
        incr unrouted
    }
}
if {$unrouted == 0} {
    puts "ok   routing    every signal net has a wire"
}
incr failures $unrouted

puts "route_gate: $failures failing"
if {$failures > 0} {
    exit 1
}
