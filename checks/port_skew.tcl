# ============================================================================
# port_skew.tcl : port-register skew and insertion at SS and FF
# ============================================================================

# Usage: tclsh checks/port_skew.tcl DATABASE WORK

set spread_limit_ps    30.0
set insertion_limit_ps 300.0
set corners            {ss ff}

proc verdict {status figure {reason ""}} {
    puts [string trim "$status port_skew $figure $reason"]
    exit [expr {$status ne "PASS"}]
}

if {[llength $argv] != 2} {
    verdict FAIL - "usage: port_skew.tcl DATABASE WORK"
}
lassign $argv database work
set here [file dirname [file normalize [info script]]]
set build [expr {[info exists env(BUILD)] ? $env(BUILD) : "build/flow"}]

foreach tool {openroad timeout} {
    if {[auto_execok $tool] eq ""} {
        verdict FAIL - "$tool not found"
    }
}
if {![file readable $database]} {
    verdict FAIL - "missing $database"
}
file mkdir $work

# ----------------------------------------------------------------------------
# One openroad session per corner
# ----------------------------------------------------------------------------

set results {}
foreach corner $corners {
    set log $work/$corner.log
    set spef [expr {[info exists env(SPEF)] ? $env(SPEF) : ""}]
    set command [list env DATABASE=$database CORNER=$corner ARRIVALS=$work/arrivals_$corner.txt BUILD=$build SPEF=$spef \
                     timeout 1800 openroad -no_init -exit -threads 4 $here/port_arrival.tcl]
    if {[catch {exec {*}$command > $log 2>@1}]} {
        if {[lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
            verdict FAIL - "openroad timed out at $corner, see $log"
        }
        verdict FAIL - "openroad failed at $corner, see $log"
    }
    set file [open $log]
    set text [read $file]
    close $file

    foreach clock {clk pclk} {
        if {![regexp -line "^sinks $clock (\\d+)$" $text -> sinks]} {
            verdict FAIL - "no tree line for $clock in $log"
        }
        dict set results $corner $clock sinks $sinks
        set pattern "^arrival $corner $clock registers (\\d+) mean (\\S+) min (\\S+) max (\\S+)$"
        if {![regexp -line $pattern $text -> count mean low high]} {
            verdict FAIL - "no arrivals for $clock in $log"
        }
        dict set results $corner $clock count  $count
        dict set results $corner $clock mean   $mean
        dict set results $corner $clock spread [expr {$high - $low}]
    }
}

# ----------------------------------------------------------------------------
# Table and verdict
# ----------------------------------------------------------------------------

puts [format "%-6s %-5s %9s %13s %11s %15s" corner clock registers "mean ps" "spread ps" "on port net"]
dict for {corner clocks} $results {
    dict for {clock values} $clocks {
        dict with values {
            puts [format "%-6s %-5s %9d %13.1f %11.1f %15d" $corner $clock $count $mean $spread $sinks]
        }
    }
}

# Only the core clock is held to the budgets. pclk is reported.
set worst_spread 0.0
set worst_mean   0.0
set misses {}
foreach corner $corners {
    set spread [dict get $results $corner clk spread]
    set mean   [dict get $results $corner clk mean]
    set worst_spread [expr {max($worst_spread, $spread)}]
    set worst_mean   [expr {max($worst_mean, $mean)}]
    if {$spread > $spread_limit_ps} {
        lappend misses "spread [format %.1f $spread] ps at $corner over $spread_limit_ps"
    }
    if {$mean > $insertion_limit_ps} {
        lappend misses "insertion [format %.1f $mean] ps at $corner over $insertion_limit_ps"
    }
}
# Arrivals by register group (the name up to its last dot: one lane of one
# entry behind its clock gate), earliest first, so that a spread between
# groups shows apart from one inside a group. Written, not judged.
foreach corner $corners {
    set groups {}
    set stream [open $work/arrivals_$corner.txt]
    gets $stream
    while {[gets $stream line] >= 0} {
        lassign $line clock side arrival register
        if {$clock ne "clk"} {
            continue
        }
        set group [expr {[string first . $register] >= 0 ? [string range $register 0 [expr {[string last . $register] - 1}]] : $register}]
        dict lappend groups $group $arrival
    }
    close $stream
    set rows {}
    dict for {group values} $groups {
        set sum 0.0
        foreach value $values {
            set sum [expr {$sum + $value}]
        }
        lappend rows [list $group [llength $values] [expr {$sum / [llength $values]}] \
                          [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    set table [open $work/groups_$corner.txt w]
    puts $table [format "%-40s %9s %9s %9s %9s" group registers "mean ps" "min ps" "max ps"]
    foreach row [lsort -real -index 2 $rows] {
        puts $table [format "%-40s %9d %9.1f %9.1f %9.1f" {*}$row]
    }
    close $table
    puts "groups at $corner: [llength $rows], table in $work/groups_$corner.txt"
}

set figure [format %.1fps/%.1fps $worst_spread $worst_mean]

set direct [dict get $results ss clk sinks]
if {$direct > 0} {
    verdict FAIL $figure "no clock tree in $database, clk drives $direct clock pins directly"
}
if {[llength $misses]} {
    verdict FAIL $figure [join $misses ", "]
}
verdict PASS $figure
