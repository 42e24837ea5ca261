# ==============================================================================
# clock_tree.tcl
# Insertion delay, skew and scheduled offsets at one corner
# ==============================================================================

set insertion_limit  380.0
set skew_limit        60.0
set offset_limit     120.0
set offset_tolerance  15.0

source [file join [file dirname [info script]] read_timing.tcl]

set key "clock_tree_$corner"
set clocks [lmap clock [all_clocks] {get_name $clock}]
set failures {}

# ------------------------------------------------------------------------------
# Skew schedule
# ------------------------------------------------------------------------------

# The schedule is evaluated apart, so that it can only define its table.
set schedule_file $::env(SKEW_SCHEDULE)
if {![file readable $schedule_file]} {
    error "$schedule_file is missing"
}
set channel [open $schedule_file]
set text [read $channel]
close $channel
set reader [interp create -safe]
$reader eval $text
if {![$reader eval {info exists skew_schedule}]} {
    error "$schedule_file sets no skew_schedule"
}
set schedule [$reader eval {set skew_schedule}]
interp delete $reader

set groups {}
foreach row $schedule {
    if {[llength $row] != 6} {
        error "$schedule_file: cannot read row '$row'"
    }
    lassign $row name clock members slow fast reason
    set offsets [dict create slow $slow fast $fast]
    if {![regexp {^\w+$} $name] || [dict exists $groups $name]} {
        error "$schedule_file: bad or repeated group name '$name'"
    }
    if {$clock ni $clocks} {
        error "$schedule_file: group $name names clock '$clock', which the constraints do not define"
    }
    if {[llength $members] != 2 || [lindex $members 0] ni {master instance}} {
        error "$schedule_file: group $name has members '$members', not {master PATTERN} or {instance PATTERN}"
    }
    foreach value [list $slow $fast] {
        if {![string is double -strict $value]} {
            error "$schedule_file: group $name has offset '$value', not a number"
        }
    }
    if {[string trim $reason] eq ""} {
        error "$schedule_file: group $name gives no reason"
    }
    if {![dict exists $offsets $corner]} {
        error "no offsets for corner $corner"
    }
    foreach {offset_corner value} $offsets {
        if {abs($value) > $offset_limit} {
            lappend failures [format "group %s: %s offset %.1f ps beyond %.0f ps" $name $offset_corner $value $offset_limit]
        }
    }
    dict set groups $name [dict create clock $clock kind [lindex $members 0] \
        pattern [lindex $members 1] target [dict get $offsets $corner] reason [string trim $reason] \
        sinks {} cells 0]
}

# Cells that each query finds, so that a member off the clock is caught.
foreach name [dict keys $groups] {
    set pattern [dict get $groups $name pattern]
    if {[dict get $groups $name kind] eq "master"} {
        set cells [get_cells -quiet -hierarchical * -filter "ref_name =~ $pattern"]
    } else {
        set cells [get_cells -quiet -hierarchical $pattern]
    }
    if {[llength $cells] == 0} {
        error "group $name: no instance matches [dict get $groups $name kind] $pattern"
    }
    dict set groups $name cells [llength $cells]
}

# ------------------------------------------------------------------------------
# Sinks by clock and group
# ------------------------------------------------------------------------------

puts "Clock arrival at $corner, late, in ps, with $parasitics"
puts ""
puts [format "%-10s %7s %9s %9s %9s %9s %9s" clock sinks unsched min_ps mean_ps max_ps skew_ps]

foreach clock $clocks {
    set free_arrivals {}
    set all_arrivals  {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set arrival [clock_arrival $pin]
        lappend all_arrivals $arrival
        set cell   [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set inst   [get_full_name $cell]
        set member ""
        foreach name [dict keys $groups] {
            if {[dict get $groups $name clock] ne $clock} {
                continue
            }
            set subject [expr {[dict get $groups $name kind] eq "master" ? $master : $inst}]
            if {[string match [dict get $groups $name pattern] $subject]} {
                if {$member ne ""} {
                    error "$inst belongs to both $member and $name"
                }
                set member $name
            }
        }
        if {$member eq ""} {
            lappend free_arrivals $arrival
        } else {
            dict set groups $member sinks [concat [dict get $groups $member sinks] [list [list $inst $arrival]]]
        }
    }

    if {[llength $all_arrivals] == 0} {
        error "$clock reaches no register"
    }
    if {[llength $free_arrivals] == 0} {
        error "$clock has no register outside the schedule"
    }

    set insertion [tcl::mathfunc::max {*}$all_arrivals]
    set free_min  [tcl::mathfunc::min {*}$free_arrivals]
    set free_max  [tcl::mathfunc::max {*}$free_arrivals]
    set free_mean [expr {[tcl::mathop::+ {*}$free_arrivals] / [llength $free_arrivals]}]
    set skew      [expr {$free_max - $free_min}]
    dict set clock_mean $clock $free_mean
    dict set clock_free $clock [llength $free_arrivals]
    dict set summary insertion $clock $insertion
    dict set summary skew $clock $skew

    puts [format "%-10s %7d %9d %9.1f %9.1f %9.1f %9.1f" $clock [llength $all_arrivals] \
        [llength $free_arrivals] $free_min $free_mean $free_max $skew]

    if {$insertion > $insertion_limit} {
        lappend failures [format "%s: insertion delay %.1f ps over %.0f ps" $clock $insertion $insertion_limit]
    }
    if {$skew > $skew_limit} {
        lappend failures [format "%s: skew %.1f ps among unscheduled sinks over %.0f ps" $clock $skew $skew_limit]
    }
}

# ------------------------------------------------------------------------------
# Scheduled offsets
# ------------------------------------------------------------------------------

puts ""
puts [format "%-16s %-10s %7s %9s %9s %9s %9s" group clock sinks mean_ps offset_ps target_ps miss_ps]

set worst_miss 0.0
foreach name [dict keys $groups] {
    set clock  [dict get $groups $name clock]
    set sinks  [dict get $groups $name sinks]
    set target [dict get $groups $name target]
    set instances [lsort -unique [lmap sink $sinks {lindex $sink 0}]]
    if {[llength $instances] != [dict get $groups $name cells]} {
        error "group $name: [dict get $groups $name cells] instances match, [llength $instances] of them are registers on $clock"
    }

    set arrivals [lmap sink $sinks {lindex $sink 1}]
    set mean   [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set offset [expr {$mean - [dict get $clock_mean $clock]}]
    set miss   [expr {abs($offset - $target)}]
    dict set groups $name offset $offset
    set worst_miss [expr {max($worst_miss, $miss)}]
    puts [format "%-16s %-10s %7d %9.1f %9.1f %9.1f %9.1f" $name $clock [llength $sinks] $mean $offset $target $miss]

    if {$miss > $offset_tolerance} {
        lappend failures [format "group %s: offset %.1f ps, target %.1f ps, %.1f ps apart (tolerance %.0f ps)" \
            $name $offset $target $miss $offset_tolerance]
    }
    if {abs($offset) > $offset_limit} {
        lappend failures [format "group %s: measured offset %.1f ps beyond %.0f ps" $name $offset $offset_limit]
    }
}

# ------------------------------------------------------------------------------
# Schedule table
# ------------------------------------------------------------------------------

# A cell of several lines continues under its first line, with the other
# columns blank, as a simple table allows.
proc write_table {channel header rows} {
    set widths [lmap title $header {string length $title}]
    foreach row $rows {
        set column 0
        foreach cell $row {
            foreach line [split $cell "\n"] {
                lset widths $column [expr {max([lindex $widths $column], [string length $line])}]
            }
            incr column
        }
    }
    set rule [join [lmap width $widths {string repeat "=" $width}] "  "]
    set format [join [lmap width $widths {string cat "%-" $width "s"}] "  "]

    puts $channel $rule
    puts $channel [string trimright [format $format {*}$header]]
    puts $channel $rule
    foreach row $rows {
        set height [tcl::mathfunc::max {*}[lmap cell $row {llength [split $cell "\n"]}]]
        for {set line 0} {$line < $height} {incr line} {
            set cells [lmap cell $row {lindex [split $cell "\n"] $line}]
            puts $channel [string trimright [format $format {*}$cells]]
        }
    }
    puts $channel $rule
    puts $channel ""
}

proc wrap_text {text width} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > $width} {
            lappend lines $line
            set line $word
        } else {
            set line [string trim "$line $word"]
        }
    }
    lappend lines $line
    return [join $lines "\n"]
}

proc thousands {number} {
    return [regsub -all {\d(?=(\d{3})+$)} $number {&,}]
}

set corner_name [dict get {slow {slow corner (SS)} fast {fast corner (FF)}} $corner]

set group_rows {}
set member_rows {}
set misses 0
foreach name [dict keys $groups] {
    set kind    [dict get $groups $name kind]
    set pattern [dict get $groups $name pattern]
    set sinks   [dict get $groups $name sinks]
    set target  [dict get $groups $name target]
    set offset  [dict get $groups $name offset]
    set difference [expr {$offset - $target}]
    if {abs($difference) > $offset_tolerance} {
        incr misses
    }

    set count [dict get $groups $name cells]
    set members [expr {$kind eq "master" ? "$count x $pattern" : "$count matching $pattern"}]
    lappend group_rows [list $name $members [format %.1f $target] [format %.1f $offset] \
        [format %+.1f $difference] [wrap_text [dict get $groups $name reason] 48]]

    set mean [dict get $clock_mean [dict get $groups $name clock]]
    foreach sink [lsort -index 0 -dictionary $sinks] {
        lassign $sink inst arrival
        set inst [string map {\\ {}} $inst]
        lappend member_rows [list "``$inst``" $name [format %.1f $arrival] [format %.1f [expr {$arrival - $mean}]]]
    }
}

set tolerance [format %.0f $offset_tolerance]
set references [lmap clock [lsort -unique [lmap name [dict keys $groups] {dict get $groups $name clock}]] {
    format "%.1f ps over the %s unscheduled sinks of %s" [dict get $clock_mean $clock] \
        [thousands [dict get $clock_free $clock]] $clock
}]
set introduction "At the $corner_name, with $parasitics, each offset is the mean late clock\
    arrival of the group's members less the mean arrival of the clock's unscheduled sinks\
    ([join $references {, }]). A group may differ from its target by $tolerance ps.\
    The schedule and the measured offsets at this corner are listed below, in ps."
if {$misses == 0} {
    set outcome "Every group lies within $tolerance ps of its target at the $corner_name."
} else {
    set outcome "$misses of [dict size $groups] groups miss their target by more than $tolerance ps\
        at the $corner_name."
}

set table_file $::env(SKEW_TABLE)
set channel [open $table_file w]
puts $channel [wrap_text $introduction 79]
puts $channel ""
write_table $channel {Group Members Target Measured Difference Reason} $group_rows
puts $channel [wrap_text "$outcome The arrival of each member is listed below, in ps." 79]
puts $channel ""
write_table $channel {Instance Group Arrival Offset} $member_rows
close $channel

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

puts ""
foreach failure $failures {
    puts "FAIL $failure"
}

set insertion [dict get $summary insertion]
set skew      [dict get $summary skew]
set late_clock [lindex [lsort -real -stride 2 -index 1 -decreasing $insertion] 0]
set wide_clock [lindex [lsort -real -stride 2 -index 1 -decreasing $skew] 0]
set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
puts [format "%s: insertion %.1f ps (%s, limit %.0f), skew %.1f ps (%s, limit %.0f), worst offset miss %.1f ps over %d groups (tolerance %.0f), %s %s" \
    $key [dict get $insertion $late_clock] $late_clock $insertion_limit \
    [dict get $skew $wide_clock] $wide_clock $skew_limit \
    $worst_miss [dict size $groups] $offset_tolerance $parasitics $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
