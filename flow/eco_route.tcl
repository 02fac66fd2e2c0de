# ============================================================================
# eco_route.tcl : detailed route, fill and views of an ECO round
# ============================================================================

source [file dirname [info script]]/settings.tcl

set build   $env(BUILD)
set reports $build/reports
set to      $env(ECO_TO)
set kit     $build/kit

# An attempt starts from the round's global-route checkpoint in DEF, or,
# once a route has run through, from that route with the nets of its
# corner markers unrouted (a touch-up). The router crashed at its end
# (dbITerm::setAccessPoint) with held nets on a database read with read_db,
# and ran through on one read from DEF.
set attempt  [expr {[info exists env(ATTEMPT)] ? $env(ATTEMPT) : 1}]
set attempts [expr {[info exists env(ATTEMPTS)] ? $env(ATTEMPTS) : 1}]
if {[file exists $build/${to}_touch.txt]} {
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

# A pin without access point (DRT-1231) or a violation left after the last
# iteration stops an attempt with exit code 3, and the pin or the nets of
# the violation go into the retry list (the touch-up list in a touch-up).
# The next attempt also routes the pin's nets and its neighbours' nets, or
# the nets of the violation.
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
if {$checkpoint eq "${to}_routed"} {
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

# Violations that the held wires leave the router no way around
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
    if {$attempt >= $attempts} {
        error "detailed route of the ECO: $violations violations after attempt $attempt"
    }
    set found [dict create]
    set stream [open $drc]
    foreach line [split [read $stream] \n] {
        if {[string match "*srcs:*" $line]} {
            foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
                set net [$block findNet $name]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set found $name 1
                }
            }
        }
    }
    close $stream
    if {[dict size $found] == 0} {
        error "$violations violations left, but no signal net named in $drc"
    }
    set retry [open $list_file a]
    foreach name [dict keys $found] {
        puts $retry "net $name"
    }
    close $retry
    puts $file "route attempt $attempt: $violations violations on [dict size $found] nets"
    close $file
    exit 3
}
puts $file [format "%-28s %10d s" "detailed route" [expr {[clock seconds] - $route_start}]]
release_routes

# ----------------------------------------------------------------------------
# Corner spacing
# ----------------------------------------------------------------------------

# Both nets of each corner marker lose their wires in the next attempt,
# which starts from this route. Markers left after the last attempt stay in
# the database for sign-off to report.
set corner_start [clock seconds]
lassign [corner_markers $block $reports/${to}_corner_$attempt.rpt] markers marker_nets
puts $file [format "%-28s %10d" "corner markers" $markers]
puts $file [format "%-28s %10d s" "corner check" [expr {[clock seconds] - $corner_start}]]
if {$markers > 0 && $attempt < $attempts} {
    write_def $build/${to}_routed.def
    write_guides $build/${to}_routed.guide
    set touch [open $build/${to}_touch.txt w]
    foreach name [dict keys $marker_nets] {
        puts $touch "net $name"
    }
    close $touch
    puts $file "route attempt $attempt: $markers corner markers on [dict size $marker_nets] nets"
    close $file
    exit 3
}
puts $file [format "%-28s %10d" "route attempts" $attempt]
puts $file [format "%-28s %10d" "router violations" $violations]

# ----------------------------------------------------------------------------
# Fill, checkpoint and extraction
# ----------------------------------------------------------------------------

# DEF keeps no global connection rules, so the fillers get them here.
filler_placement $filler_cells
check_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db  $build/$to.odb
write_def $build/$to.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/$to.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/$to.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/$to.spef
}

puts $file [format "%-28s %10.1f ps" "setup WNS at ss after" [sta::worst_slack -max -corner ss]]
puts $file [format "%-28s %10.1f ps" "hold WNS at ff after" [sta::worst_slack -min -corner ff]]
puts $file [format "%-28s %10d" "slew violations after" [sta::max_slew_violation_count]]
puts $file [format "%-28s %10d" "capacitance violations after" [sta::max_capacitance_violation_count]]
close $file

# Layout picture with the power mesh and fill hidden, as at the final stage
save_image -width 1600 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/*} false} \
    $reports/$to.png
