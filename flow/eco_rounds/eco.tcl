# ============================================================================
# eco.tcl : timing ECO edits on the routed database
# ============================================================================

source [file dirname [info script]]/settings.tcl

set build   $env(BUILD)
set reports $build/reports

# One round reads the routed database ECO_FROM with its parasitics and
# writes ECO_TO (6_final to 6_eco, 6_eco to 6_eco2, 6_eco2 to 6_eco3).
set from $env(ECO_FROM)
set to   $env(ECO_TO)
read_db $build/$from.odb
file delete $build/${to}_groute.def $build/${to}_groute.guide $build/${to}_retry.txt \
    $build/${to}_routed.odb $build/${to}_routed.def $build/${to}_routed.guide $build/${to}_touch.txt \
    $build/${to}_fix.txt $build/${to}_patches.txt $build/${to}_others.txt
source [file dirname [info script]]/eco_timing.tcl

set_thread_count $threads
set_dont_use $dont_use_cells

# Hold repair may use the HB delay cells, which the platform bars with
# every *xp* cell.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

foreach corner {ss ff} {
    read_spef -corner $corner $build/$from.spef
}

# ----------------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------------

set setup_before [sta::worst_slack -max -corner ss]
set hold_before  [sta::worst_slack -min -corner ff]
set slew_before  [sta::max_slew_violation_count]
set cap_before   [sta::max_capacitance_violation_count]
set file [open $reports/$to.txt w]
puts $file [format "%-28s %10.1f ps" "setup WNS at ss before" $setup_before]
puts $file [format "%-28s %10.1f ps" "hold WNS at ff before" $hold_before]
puts $file [format "%-28s %10d" "slew violations before" $slew_before]
puts $file [format "%-28s %10d" "capacitance violations before" $cap_before]

# With nothing to fix the routed database passes through unchanged.
if {$setup_before >= 0 && $hold_before >= 0 && $slew_before == 0 && $cap_before == 0} {
    puts $file "no violations, $from.odb passed through"
    close $file
    foreach view {odb def v spef} {
        file copy -force $build/$from.$view $build/$to.$view
    }
    exit 0
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# The last round gives the latest port registers faster leaf buffers ahead
# of the hold repair that they call for. Only masters change, so these
# cells count as unchanged and keep their routes.
if {!$env(ECO_CLOCK)} {
    source [file dirname [info script]]/eco_vt.tcl
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The last round moves no clock input (ECO_CLOCK 0). Its moves would rest
# on the session's estimate of a new branch, which the second round's
# extraction read up to 20 ps short.
set eco_nets [dict create]
if {$env(ECO_CLOCK)} {
    source [file dirname [info script]]/eco_clock.tcl
}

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

# The nets of cells within 1 um of a changed one keep their wires. Rerouted
# too, they were meant to avoid DRT-1231 (a pin without access point) on
# kept nets, which a route attempt now handles by routing the pin's and its
# neighbours' nets again, and they took the first round of run 46 from
# about 500 nets to 3,897. The corner markers grow with the rerouted nets:
# run 46 found 394 after its three rounds, and run 47, its first round
# without them, found 85 after 498 nets and no DRT-1231.
source [file dirname [info script]]/eco_nets.tcl

foreach inst $touched {
    add_nets $inst
}

destroy_wires $nets
puts $file [format "%-28s %10d" "cells changed" [llength $changed]]
puts $file [format "%-28s %10d" "cells changed or moved" [llength $touched]]
puts $file [format "%-28s %10d" "nets rerouted" [dict size $nets]]

global_route -end_incremental

# The route starts from DEF in sessions of their own (eco_route.tcl), since
# the router crashed on this session's database with held nets.
write_def $build/${to}_groute.def
write_guides $build/${to}_groute.guide
close $file

