# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source [file dirname [info script]]/settings.tcl

set build   $env(BUILD)
set reports $build/reports

read_db $build/6_final.odb
source [file dirname [info script]]/read_libs.tcl
source [file dirname [info script]]/set_rc.tcl
set ::clock_tree_built 1
source [file dirname [info script]]/constraints.tcl

set_thread_count $threads
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

foreach corner {ss ff} {
    read_spef -corner $corner $build/6_final.spef
}
set block [ord::get_db_block]
file delete $build/6_eco_retry.txt

# ----------------------------------------------------------------------------
# Violations before
# ----------------------------------------------------------------------------

proc summary {file when} {
    foreach corner {ss ff} {
        puts $file [format "%-36s %10.1f ps" "setup WNS at $corner $when" [sta::worst_slack -max -corner $corner]]
        puts $file [format "%-36s %10.1f ps" "hold WNS at $corner $when" [sta::worst_slack -min -corner $corner]]
    }
    puts $file [format "%-36s %10d" "slew violations $when" [sta::max_slew_violation_count]]
    puts $file [format "%-36s %10d" "capacitance violations $when" [sta::max_capacitance_violation_count]]
}

set file [open $reports/6_eco.txt w]
summary $file before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Sizing and Vt swaps come ahead of new buffers, which need new sites and
# wires. Hold is repaired with margin for the flat timing of the top, which
# reads block hold 4 to 6 ps worse than the block alone.
# Hold repair keeps the stages' setup margin: without it, run 58 put a
# 115 ps HB4xp67 behind u_coalescer.msg_seq[3]_reg on its path to
# u_replay.rd_addr[1]_reg, leaving +7.1 ps of setup after repair and
# -3.7 ps once the ECO had been routed and extracted. With the margin, the same
# repair on run 58's final database left +15.9 ps of setup and the same
# +8.0 ps of hold at FF (run 59, repair step).
set eco_hold_margin_ps 8
repair_design
repair_timing -setup -setup_margin 0 -sequence "vt_swap,sizeup,swap,buffer"
repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin $setup_margin_ps
summary $file "after repair"

# Unchanged cells are locked, so that legalization moves only new and
# resized ones.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# ----------------------------------------------------------------------------
# Incremental global route
# ----------------------------------------------------------------------------

# Every net on a new, resized or moved cell loses its wires and is routed
# again. The other nets keep theirs.
set nets [dict create]
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr touched
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts $file [format "%-36s %10d" "cells new, resized or moved" $touched]
puts $file [format "%-36s %10d" "nets routed again" [dict size $nets]]

global_route -end_incremental
global_connect
close $file

write_db $build/6_eco_grt.odb
