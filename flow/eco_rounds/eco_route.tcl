# ============================================================================
# eco_route.tcl : one detailed route attempt of an ECO round
# ============================================================================

source [file dirname [info script]]/settings.tcl

set build   $env(BUILD)
set reports $build/reports
set to      $env(ECO_TO)
set kit     $build/kit

# An attempt starts from the round's global-route checkpoint in DEF, or,
# once a route has run through, from that route with the nets of its
# violations (the fix list) or of the round's unpatched corner markers (the
# touch-up list) unrouted. The router crashed at its end (dbITerm::setAccessPoint)
# with held nets on a database read with read_db, and ran through on one
# read from DEF.
set attempt  [expr {[info exists env(ATTEMPT)] ? $env(ATTEMPT) : 1}]
set attempts [expr {[info exists env(ATTEMPTS)] ? $env(ATTEMPTS) : 1}]
if {[file exists $build/${to}_fix.txt]} {
    set checkpoint ${to}_routed
    set list_file  $build/${to}_fix.txt
} elseif {[file exists $build/${to}_touch.txt]} {
    set checkpoint ${to}_routed
    set list_file  $build/${to}_touch.txt
} else {
    set checkpoint ${to}_groute
    set list_file  $build/${to}_retry.txt
}
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $kit/lef/asap7sc7p5t_28_*.lef]] {
    read_lef $lef
}
read_lef $kit/lef/$macro_cell.lef
read_def $build/$checkpoint.def
read_guides $build/$checkpoint.guide
source [file dirname [info script]]/eco_timing.tcl
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set file [open $reports/$to.txt a]

# A pin without access point (DRT-1231) stops an attempt with exit code 3,
# and the pin goes into the retry list (in a touch-up, the list that the
# attempt started from).
# The next attempt also routes the pin's nets and its neighbours' nets.
# A violation left after the last iteration is handled after the route.
source [file dirname [info script]]/eco_nets.tcl
set nets [dict create]
set lines {}
if {[file exists $list_file]} {
    set stream [open $list_file]
    set lines [split [string trim [read $stream]] \n]
    close $stream
}
foreach line $lines {
    if {[regexp {^pin (\S+) (\S+)$} $line -> name term]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "DRT-1231 names $name, which is not in the block"
        }
        add_nets $inst
        add_neighbours $inst
    } elseif {[regexp {^net (\S+)$} $line -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "a violation names net $name, which is not in the block"
        }
        dict set nets $name $net
    } else {
        error "unreadable line in $list_file: $line"
    }
}
destroy_wires $nets
if {$list_file eq "$build/${to}_fix.txt"} {
    puts $file [format "%-28s %10d" "nets fixed" [dict size $nets]]
} elseif {$checkpoint eq "${to}_routed"} {
    puts $file [format "%-28s %10d" "nets touched up" [dict size $nets]]
} elseif {[llength $lines]} {
    puts $file [format "%-28s %10d" "nets rerouted again" [dict size $nets]]
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

source [file dirname [info script]]/eco_hold.tcl
set held_boxes [hold_routes $block]
puts $file [format "%-28s %10d" "nets held" [llength $held]]
puts $file [format "%-28s %10d" "special boxes held" $held_boxes]

set log $build/logs/${to}_drt_$attempt.log
set drc $reports/${to}_drc.rpt
set route [list detailed_route -output_drc $drc -droute_end_iter $eco_route_iterations -verbose 1]
set route_start [clock seconds]
if {[catch {tee -file $log $route} message]} {
    if {![string match DRT-1231* $message]} {
        error "detailed route of the ECO: $message"
    }
    set found 0
    set retry [open $list_file a]
    set stream [open $log]
    foreach line [split [read $stream] \n] {
        if {[regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $line -> name term]} {
            puts $retry "pin $name $term"
            puts $file "route attempt $attempt: no access point on $name/$term"
            incr found
        }
    }
    close $stream
    close $retry
    close $file
    if {$found == 0} {
        error "DRT-1231 reported, but no pin found in $log"
    }
    exit 3
}

# Violations that the held wires leave the router no way around. Before the
# last attempt their nets go into the fix list and the next attempt routes
# only them again from this route: in run 37 two more attempts from the
# global-route checkpoint rerouted all 3,897 nets of the first round for
# 38 min each and left the same short. The fix list is apart from the
# touch-up list, which gathers the nets of the round's corner markers: in
# run 46 five violations after a touch-up of 623 nets put all 626 into the
# next attempt. A clean route clears the fix list. After the last attempt
# the route is kept with its violations, so that sign-off reports them.
set violations [drt::detailed_route_num_drvs]
release_routes
set status 0
if {$violations > 0} {
    set found [dict create]
    set boxes {}
    set stream [open $drc]
    foreach line [split [read $stream] \n] {
        if {[string match "*srcs:*" $line]} {
            foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
                set net [$block findNet $name]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set found $name $net
                }
            }
        } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> bxl byl bxh byh]} {
            lappend boxes [list [ord::microns_to_dbu $bxl] [ord::microns_to_dbu $byl] \
                [ord::microns_to_dbu $bxh] [ord::microns_to_dbu $byh]]
        }
    }
    close $stream
    if {[dict size $found] == 0} {
        error "$violations violations left, but no signal net named in $drc"
    }
    if {$attempt < $attempts} {
        set fix $build/${to}_fix.txt
        set before 0
        if {[file exists $fix]} {
            set stream [open $fix]
            set before [llength [split [string trim [read $stream]] \n]]
            close $stream
        }
        set count [add_to_list $fix [dict keys $found]]

        # The same nets again: in run 48's first round three violations
        # came back on 2 of the 17 fixed nets in three attempts. The nets
        # around them then lose their held wires too, to give the router
        # room.
        if {$count == $before} {
            set around [nets_around $found $boxes]
            set count [add_to_list $fix [dict keys $around]]
            puts $file "route attempt $attempt: the same nets again, [dict size $around] nets around them added"
        }
        puts $file "route attempt $attempt: $violations violations on [dict size $found] nets, $count to fix next"
        set status 3
    } else {
        puts $file "route attempt $attempt: $violations violations on [dict size $found] nets left for sign-off"
        puts "Warning: $violations router violations left after the last attempt, see $drc"
    }
}
if {$status == 0} {
    file delete $build/${to}_fix.txt
    puts $file [format "%-28s %10d s" "detailed route" [expr {[clock seconds] - $route_start}]]
    puts $file [format "%-28s %10d" "route attempts" $attempt]
    puts $file [format "%-28s %10d" "router violations" $violations]
}
close $file

# The corner check and the finish read the routed result in a session of
# their own (eco_finish.tcl). In this session the router's check still saw
# the held nets as special wires and found no corner marker where sign-off
# found 23 (runs 38 and 39). A touch-up starts from the DEF and guides.
write_db     $build/${to}_routed.odb
write_def    $build/${to}_routed.def
write_guides $build/${to}_routed.guide
exit $status
