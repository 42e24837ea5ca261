# ==============================================================================
# cts_prepare.tcl
# Scheduled sinks off the register trees
# ==============================================================================

source [file join [file dirname [info script]] clock_arrival.tcl]

# ------------------------------------------------------------------------------
# Scheduled sinks
# ------------------------------------------------------------------------------

# Each group's clock pins leave their nets here, or the tree builder would
# balance them against the registers. The net that each pin leaves (a clock
# port or a clock gate's output) is kept, and cts_schedule.tcl hangs the pins
# on branches of their own from it once the register trees stand.
read_skew_schedule $::env(SKEW_SCHEDULE)

set ::scheduled_pins    {}
set ::scheduled_sources {}
foreach row $::skew_schedule {
    lassign $row name clock members
    set pins [schedule_member_pins $clock $members]
    if {[llength $pins] == 0} {
        error "cts_prepare: group $name matches no clock pin of $clock"
    }

    set sources {}
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend sources [[$iterm getNet] getName] [get_full_name $pin]
        $iterm disconnect
    }
    dict set ::scheduled_pins $name [lmap pin $pins {get_full_name $pin}]
    dict set ::scheduled_sources $name $sources
    puts [format "cts_prepare: %-14s %3d clock pins off %d nets of %s" $name [llength $pins] \
        [dict size $sources] $clock]
}
