# ============================================================================
# eco_route.tcl : detailed route, fill and views of an ECO round
# ============================================================================

# eco.tcl sources this for the first attempt. A pin without access point
# (DRT-1231) stops an attempt with exit code 3 and its name in the retry
# list, and the next attempt runs on its own from the global-route
# checkpoint, since a retry in the same session kept the router's state
# and stopped on further pins.
if {[[ord::get_db] getChip] eq "NULL"} {
    source [file dirname [info script]]/settings.tcl

    set build   $env(BUILD)
    set reports $build/reports
    set to      $env(ECO_TO)
    read_db $build/${to}_groute.odb
    source [file dirname [info script]]/eco_timing.tcl
    set_thread_count $threads
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set block [ord::get_db_block]
    set file [open $reports/$to.txt a]

    # Retry list: the pins, their nets and their neighbours' nets
    source [file dirname [info script]]/eco_nets.tcl
    set nets [dict create]
    set stream [open $build/${to}_retry.txt]
    foreach line [split [string trim [read $stream]] \n] {
        if {![regexp {^(\S+) (\S+)$} $line -> name term]} {
            error "unreadable line in ${to}_retry.txt: $line"
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "DRT-1231 names $name, which is not in the block"
        }
        add_nets $inst
        add_neighbours $inst
    }
    close $stream
    destroy_wires $nets
    puts $file [format "%-28s %10d" "nets rerouted again" [dict size $nets]]
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set attempt [expr {[info exists env(ATTEMPT)] ? $env(ATTEMPT) : 1}]
set log $build/logs/${to}_drt_$attempt.log
set route [list detailed_route -output_drc $reports/${to}_drc.rpt -verbose 1]
if {[catch {tee -file $log $route} message]} {
    if {![string match DRT-1231* $message]} {
        error "detailed route of the ECO: $message"
    }
    set found 0
    set retry [open $build/${to}_retry.txt a]
    set stream [open $log]
    foreach line [split [read $stream] \n] {
        if {[regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $line -> name term]} {
            puts $retry "$name $term"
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
puts $file [format "%-28s %10d" "route attempts" $attempt]
puts $file [format "%-28s %10d" "router violations" [drt::detailed_route_num_drvs]]

# ----------------------------------------------------------------------------
# Fill, checkpoint and extraction
# ----------------------------------------------------------------------------

filler_placement $filler_cells
check_placement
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
