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

# The tree stage hangs each port-group buffer beside the tap that it chose,
# so several can stack on one tap. The channels between macros have the
# highest static drop of the die, and in run 60 five port buffers stood
# with their tap and a lane buffer on 2 um of the channel between the
# macros of lanes 12 and 13, for 3.06% of drop on VDD and 3.14% on VSS
# against 3%. Spread as below, that layout read 2.88% and 2.96%, with the
# worst pins at the north end of another channel. A port buffer
# drives one long net to its group, so a move of a few um costs little.
# Each one in a channel between macros that has more than two clock cells
# within 2 um is moved up or down its column to the nearest site with at
# most one.
set dbu         [$block getDbUnitsPerMicron]
set window      [expr {2 * $dbu}]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set core        [$block getCoreArea]

set clock_cells {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend clock_cells $inst
            break
        }
    }
}

# Bands of macro rows, as {yMin yMax xMin xMax} of each macro
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
}

proc in_channel {x y} {
    global macro_boxes
    set west 0
    set east 0
    foreach box $macro_boxes {
        lassign $box y0 y1 x0 x1
        if {$y < $y0 || $y > $y1} continue
        if {$x1 <= $x} { set west 1 }
        if {$x0 >= $x} { set east 1 }
    }
    return [expr {$west && $east}]
}

proc crowd {inst x y} {
    global clock_cells window
    set count 0
    foreach other $clock_cells {
        if {$other eq $inst} continue
        set box [$other getBBox]
        if {abs(([$box xMin] + [$box xMax]) / 2 - $x) <= $window
            && abs(([$box yMin] + [$box yMax]) / 2 - $y) <= $window} {
            incr count
        }
    }
    return $count
}

set spread {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $clock_cells] {
    if {![string match clkbuf_port_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![in_channel $x $y] || [crowd $inst $x $y] <= 2} continue

    set target ""
    for {set step 1} {$step <= 40 && $target eq ""} {incr step} {
        foreach sign {1 -1} {
            set candidate [expr {$y + $sign * $step * $row_height}]
            if {$candidate - $row_height < [$core yMin] || $candidate + $row_height > [$core yMax]} continue
            if {[crowd $inst $x $candidate] <= 1} {
                set target $candidate
                break
            }
        }
    }
    if {$target eq ""} continue

    # Legalize this buffer alone, every other cell held in place
    set held {}
    foreach other [$block getInsts] {
        if {[$other getPlacementStatus] eq "PLACED"} {
            $other setPlacementStatus LOCKED
            lappend held $other
        }
    }
    $inst setPlacementStatus PLACED
    $inst setLocation [$box xMin] [expr {[$box yMin] + $target - $y}]
    detailed_placement
    foreach other $held {
        $other setPlacementStatus PLACED
    }
    lappend spread "[$inst getName] [expr {$y / double($dbu)}] -> [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0 / $dbu}]"
}
puts $file [format "%-36s %10d" "port buffers moved out of clusters" [llength $spread]]
foreach line $spread {
    puts $file "  $line"
}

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
