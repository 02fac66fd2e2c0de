# ============================================================================
# eco_route.tcl : detailed route, fill and views after the ECO
# ============================================================================

source [file dirname [info script]]/settings.tcl

set build   $env(BUILD)
set reports $build/reports
set attempt $env(ATTEMPT)

read_db $build/6_eco_grt.odb
source [file dirname [info script]]/read_libs.tcl
source [file dirname [info script]]/set_rc.tcl
set ::clock_tree_built 1
source [file dirname [info script]]/constraints.tcl

set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set file [open $reports/6_eco.txt a]

# ----------------------------------------------------------------------------
# Non-default rules
# ----------------------------------------------------------------------------

# The clock tree's nets carry the tree builder's non-default rule (double
# spacing). Read back from the database, their kept wires are marked against
# the VDD and VSS rails on M1 and M2 on every pass (run 55: 1,103 of the nets
# named in 1,235 markers, which two passes did not clear), while sign-off
# holds them to the LEF's spacing. The rule is taken off for this session;
# the kept wires stay as the first route drew them.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts $file [format "%-36s %10d" "attempt $attempt rules taken off" $ndr_nets]

# ----------------------------------------------------------------------------
# Pins without access point
# ----------------------------------------------------------------------------

# The router can stop with DRT-1231 on a pin whose nets kept their wires.
# Those nets, and the nets of the cells within 1 um of the pin's cell, lose
# their wires too, and the route starts again.
set retry_file $build/6_eco_retry.txt
set nets [dict create]
if {[file exists $retry_file]} {
    set stream [open $retry_file]
    set names [split [string trim [read $stream]] \n]
    close $stream
    set margin [ord::microns_to_dbu 1.0]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "DRT-1231 names $name, which is not in the block"
        }
        set box [$inst getBBox]
        foreach other [$block getInsts] {
            set near [$other getBBox]
            if {[$near xMax] < [$box xMin] - $margin || [$near xMin] > [$box xMax] + $margin} continue
            if {[$near yMax] < [$box yMin] - $margin || [$near yMin] > [$box yMax] + $margin} continue
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
if {[dict size $nets]} {
    puts $file [format "%-36s %10d" "attempt $attempt nets freed" [dict size $nets]]
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set log $build/logs/6_eco_droute_$attempt.log
set start [clock seconds]
set route [list detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1]
if {[catch {tee -file $log $route} message]} {
    if {![string match *DRT-1231* $message]} {
        error "detailed route of the ECO: $message"
    }
    set stream [open $log]
    set found {}
    foreach line [split [read $stream] \n] {
        if {[regexp {DRT-1231\] Pin (\S+)/\S+ does not have access point} $line -> name]} {
            lappend found $name
        }
    }
    close $stream
    if {![llength $found]} {
        error "DRT-1231 reported, but no pin found in $log"
    }
    set stream [open $retry_file a]
    puts $stream [join [lsort -unique $found] \n]
    close $stream
    puts $file "attempt $attempt: no access point on [join [lsort -unique $found] {, }]"
    close $file
    exit 3
}
set violations [drt::detailed_route_num_drvs]
puts $file [format "%-36s %10d" "router violations" $violations]
puts $file [format "%-36s %10d s" "detailed route" [expr {[clock seconds] - $start}]]

# ----------------------------------------------------------------------------
# Fill and final database
# ----------------------------------------------------------------------------

filler_placement $filler_cells
check_placement
global_connect

write_db  $build/6_eco.odb
write_def $build/6_eco.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/6_eco.v

# ----------------------------------------------------------------------------
# Parasitics and timing after
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/6_eco.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/6_eco.spef
}

foreach corner {ss ff} {
    puts $file [format "%-36s %10.1f ps" "setup WNS at $corner after" [sta::worst_slack -max -corner $corner]]
    puts $file [format "%-36s %10.1f ps" "hold WNS at $corner after" [sta::worst_slack -min -corner $corner]]
}
puts $file [format "%-36s %10d" "slew violations after" [sta::max_slew_violation_count]]
puts $file [format "%-36s %10d" "capacitance violations after" [sta::max_capacitance_violation_count]]
close $file

report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -format full_clock_expanded > $reports/6_eco_setup_paths.txt
foreach corner {ss ff} {
    report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew capacitance fanout} -format full_clock_expanded > $reports/6_eco_hold_paths_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco_electrical.txt
tee -file $reports/6_eco_cells.txt -quiet {report_cell_usage}

save_image -width 1600 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/*} false} \
    $reports/6_eco.png
