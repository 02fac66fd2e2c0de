# ============================================================================
# eco.tcl : timing ECO on the routed database
# ============================================================================

source [file dirname [info script]]/settings.tcl

set build   $env(BUILD)
set reports $build/reports

read_db $build/6_final.odb
source [file dirname [info script]]/read_libs.tcl
source [file dirname [info script]]/set_rc.tcl
set ::clock_tree_built 1
read_sdc $env(SDC)

# scan_en is left free, so that the shift paths are repaired as well.
unset_case_analysis [get_ports scan_en]

# The functional SDC leaves scan_in and scan_out untimed. Their hold is
# judged and repaired here against the shift mode's port delays (0 ps at
# least from the mean clock arrival). Only minimum delays are added, so the
# functional constraints stay as they are.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
unset_path_exceptions -hold -to [get_ports {scan_out[*]}]
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]
set_input_delay  {*}$core -min 0 [get_ports {scan_in[14:0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[14:0]}]
set_input_delay  {*}$apb  -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb  -min 0 [get_ports {scan_out[15]}]

set_thread_count $threads
set_dont_use $dont_use_cells

# Hold repair may use the HB delay cells, which the platform bars with
# every *xp* cell.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

foreach corner {ss ff} {
    read_spef -corner $corner $build/6_final.spef
}

# ----------------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------------

set setup_before [sta::worst_slack -max -corner ss]
set hold_before  [sta::worst_slack -min -corner ff]
set slew_before  [sta::max_slew_violation_count]
set cap_before   [sta::max_capacitance_violation_count]
set file [open $reports/6_eco.txt w]
puts $file [format "%-28s %10.1f ps" "setup WNS at ss before" $setup_before]
puts $file [format "%-28s %10.1f ps" "hold WNS at ff before" $hold_before]
puts $file [format "%-28s %10d" "slew violations before" $slew_before]
puts $file [format "%-28s %10d" "capacitance violations before" $cap_before]

# With nothing to fix the routed database passes through unchanged.
if {$setup_before >= 0 && $hold_before >= 0 && $slew_before == 0 && $cap_before == 0} {
    puts $file "no violations, 6_final.odb passed through"
    close $file
    file copy -force $build/6_final.odb $build/6_eco.odb
    file copy -force $build/6_final.def $build/6_eco.def
    file copy -force $build/6_final.v $build/6_eco.v
    file copy -force $build/6_final.spef $build/6_eco.spef
    exit 0
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

source [file dirname [info script]]/eco_clock.tcl

repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5

# Unchanged cells are locked so that legalization moves only new and
# resized ones.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# Every net on a changed or moved cell loses its wires and is routed again,
# and so do the nets that the clock changes moved.
set nets $eco_nets
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    lappend touched $inst
}

# The router stopped with DRT-1231 (a pin without access point) on kept
# nets of cells near the changed ones, so the nets of every cell within
# 1 um of a changed one are routed again as well.
set margin [ord::microns_to_dbu 1.0]
set bin [ord::microns_to_dbu 10.0]
set bins [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
        for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
            dict lappend bins $bx,$by $inst
        }
    }
}

proc add_nets {inst} {
    upvar nets nets
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}

proc add_neighbours {inst} {
    upvar margin margin bin bin bins bins nets nets
    set box [$inst getBBox]
    set xl [expr {[$box xMin] - $margin}]
    set yl [expr {[$box yMin] - $margin}]
    set xh [expr {[$box xMax] + $margin}]
    set yh [expr {[$box yMax] + $margin}]
    for {set bx [expr {$xl / $bin}]} {$bx <= $xh / $bin} {incr bx} {
        for {set by [expr {$yl / $bin}]} {$by <= $yh / $bin} {incr by} {
            if {![dict exists $bins $bx,$by]} continue
            foreach other [dict get $bins $bx,$by] {
                if {[[$other getMaster] isBlock]} continue
                set near [$other getBBox]
                if {[$near xMax] < $xl || [$near xMin] > $xh || [$near yMax] < $yl || [$near yMin] > $yh} continue
                add_nets $other
            }
        }
    }
}

foreach inst $touched {
    add_nets $inst
    add_neighbours $inst
}

# The router computes pin access anew in this session, and a kept route can
# end on a pin where no new access point lies. It stopped so (DRT-1231) on
# the SE and SI pins of scan flops up to 8 um from any change, in three
# route attempts, so every net on a scan flop's SE or SI pin is routed
# again as well. Those nets are short or slow.
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    foreach term {SE SI} {
        set net [[$inst findITerm $term] getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}

proc destroy_wires {nets} {
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
destroy_wires $nets
puts $file [format "%-28s %10d" "cells changed" [llength $changed]]
puts $file [format "%-28s %10d" "cells changed or moved" [llength $touched]]
puts $file [format "%-28s %10d" "nets rerouted" [dict size $nets]]

global_route -end_incremental
write_db $build/6_eco_groute.odb

# A pin that the router still finds without access point has its net and
# its neighbours' nets rerouted, and the route is run again.
set attempts 3
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set log $build/logs/6_3_eco_route_$attempt.log
    set route [list detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1]
    if {![catch {tee -file $log $route} message]} break
    if {![string match DRT-1231* $message] || $attempt == $attempts} {
        error "detailed route of the ECO: $message"
    }
    set retry [dict create]
    set stream [open $log]
    foreach line [split [read $stream] \n] {
        if {[regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $line -> name term]} {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "DRT-1231 names $name, which is not in the block"
            }
            set nets [dict create]
            add_nets $inst
            add_neighbours $inst
            set retry [dict merge $retry $nets]
            puts $file "route attempt $attempt: no access point on $name/$term"
        }
    }
    close $stream
    if {[dict size $retry] == 0} {
        error "DRT-1231 reported, but no pin found in $log"
    }
    destroy_wires $retry
    puts $file [format "%-28s %10d" "nets rerouted again" [dict size $retry]]
}
puts $file [format "%-28s %10d" "route attempts" $attempt]
puts $file [format "%-28s %10d" "router violations" [drt::detailed_route_num_drvs]]

# ----------------------------------------------------------------------------
# Fill, checkpoint and extraction
# ----------------------------------------------------------------------------

set fillers {}
foreach vt $vt_flavours {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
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

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/6_eco.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/6_eco.spef
}

puts $file [format "%-28s %10.1f ps" "setup WNS at ss after" [sta::worst_slack -max -corner ss]]
puts $file [format "%-28s %10.1f ps" "hold WNS at ff after" [sta::worst_slack -min -corner ff]]
puts $file [format "%-28s %10d" "slew violations after" [sta::max_slew_violation_count]]
puts $file [format "%-28s %10d" "capacitance violations after" [sta::max_capacitance_violation_count]]
close $file
