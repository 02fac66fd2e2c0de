# ============================================================================
# eco_clock.tcl : port register clock arrival and clock pin slew
# ============================================================================

# Sourced by eco.tcl with the routed database, its parasitics at ss and ff,
# the functional SDC and the report file open. Arrivals and slews are the
# late ss values.

set clock_slew_limit_ps  60.0
set port_early_limit_ps  35.0
set eco_clock_buffer     BUFx2_ASAP7_75t_[lindex $vt_flavours 0]

source [file dirname [info script]]/eco_ports.tcl

# Gives the pins a buffer of their own on the net that clocks them now, at
# their centre.
proc buffer_clock_pins {pins prefix {cell ""}} {
    global eco_clock_buffer
    if {$cell eq ""} {
        set cell $eco_clock_buffer
    }
    set net [get_nets -of_objects [lindex $pins 0]]
    set xs {}
    set ys {}
    foreach pin $pins {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
    set y [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    set buffer [insert_buffer -buffer_cell $cell -net $net -load_pins $pins \
        -location [list $x $y] -buffer_name ${prefix}_ -net_name ${prefix}_net_]
    [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
    return $buffer
}

# ----------------------------------------------------------------------------
# Clock gates and leaf buffers of port registers
# ----------------------------------------------------------------------------

# The tree builder balances the gated lanes coarsely, so the 64 port
# registers behind one lane gate sit together up to 80 ps early or late,
# and a few registers far from their lane hang one buffer deeper. A gate,
# and then a leaf buffer, whose registers are off the mean by more than the
# limit takes its clock from another buffer of its own branch (the ungated
# tree for a gate, the gate's subtree for a leaf buffer). The new source is
# the one that brings the group back to the kept offset on its own side of
# the mean, searched within 100 um, and only where that is 2 ps closer than
# the present one. The new branch is counted at 0.002 ps/um2 of its length
# squared, and the source's own delay rises by 0.05 ps for each um of branch
# wire that the moves hang on it. The second term was missing in the first
# round on 6_final, and eight lane gates moved to one buffer over 76 to 100
# um came out 48 to 53 ps behind it, where 15 to 20 had been estimated.
# Groups move no further than that, because every picosecond moved costs
# hold at the early inputs and setup at the late ones. A leaf buffer takes
# its clock from an inner buffer of its gate's subtree, never from another
# leaf or from the gate, whose ICGx1 slows with each buffer hung on it. A
# buffer left without a load goes.
set group_limit_ps 30.0
set group_kept_ps  25.0
set tap_radius_um 100.0
set branch_ps_per_um2 0.002
set source_ps_per_um  0.05
set source_wire [dict create]

proc driver_pin {pin} {
    return [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
}

proc clock_gate_of {pin} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_pin $pin]
        if {$driver eq ""} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            return $cell
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set pin [get_pins -of_objects $cell -filter "direction==input"]
    }
    return ""
}

# The clock gate above a buffer (its name), the clock port for a buffer of
# the ungated tree (port:NAME), or "-".
proc gate_above {inst} {
    set net [[$inst findITerm A] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return "-"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return port:[$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "-"
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            return [[$driver getInst] getName]
        }
        if {![string match BUF* $master]} {
            return "-"
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return "-"
}

# True when the net lies below the instance's output.
proc below {net inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return 0
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        if {[$driver getInst] eq $inst} {
            return 1
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

proc centre {iterm} {
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

# Moves a clock input to the source output that suits the target arrival
# best, and takes out the buffers that the old branch leaves unloaded.
proc move_clock_input {input sources target} {
    global tap_radius_um branch_ps_per_um2 source_ps_per_um source_wire eco_nets file gone
    lassign [centre $input] x y
    set best ""
    set best_miss [expr {abs([late_arrival [get_pins [[$input getInst] getName]/[[$input getMTerm] getName]]] - $target) - 2.0}]
    foreach source $sources {
        if {[dict exists $gone $source]} continue
        set output [output_of $source]
        lassign [centre $output] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance > $tap_radius_um} continue
        if {[below [$output getNet] [$input getInst]]} continue
        set added $distance
        if {[dict exists $source_wire $source]} {
            set added [expr {$added + [dict get $source_wire $source]}]
        }
        set arrival [expr {[late_arrival [get_pins [$source getName]/[[$output getMTerm] getName]]] \
            + $branch_ps_per_um2 * $distance * $distance + $source_ps_per_um * $added}]
        set miss [expr {abs($arrival - $target)}]
        if {$miss < $best_miss} {
            set best $source
            set best_miss $miss
            set best_distance $distance
        }
    }
    set old [$input getNet]
    if {$best eq ""} {
        return 0
    }
    set new [[output_of $best] getNet]
    if {$old eq $new} {
        return 0
    }
    $input disconnect
    $input connect $new
    dict set eco_nets [$new getName] $new
    set wire $best_distance
    if {[dict exists $source_wire $best]} {
        set wire [expr {$wire + [dict get $source_wire $best]}]
    }
    dict set source_wire $best $wire

    set removed 0
    set net $old
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} break
        set upstream [[$driver findITerm A] getNet]
        dict unset eco_nets [$net getName]
        dict set gone $driver 1
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $upstream
    }
    dict set eco_nets [$net getName] $net
    puts $file [format "  %-52s from %s, %.0f um, %.1f ps off target, %d buffers removed" \
        [string map {\\ {}} [[$input getInst] getName]] [$best getName] $best_distance $best_miss $removed]
    return 1
}

# True for a leaf buffer, one that clocks a register or macro.
proc drives_sinks {inst} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Target arrival at a group's clock input that leaves the group at the kept
# offset from the mean.
proc group_target {input pins mean} {
    global group_kept_ps
    set offset [expr {[mean [lmap pin $pins {late_arrival $pin}]] - $mean}]
    set shift [expr {$offset > 0 ? $offset - $group_kept_ps : $offset + $group_kept_ps}]
    return [list $offset [expr {[late_arrival $input] - $shift}]]
}


set gone [dict create]
set branches [dict create]
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
        dict lappend branches [gate_above $inst] $inst
    }
}
if {![dict exists $branches port:clk]} {
    error "no buffer of the ungated clk tree found"
}

# Gates
set groups [dict create]
set gates [dict create]
foreach pin $clk_pins {
    set gate [clock_gate_of $pin]
    if {$gate ne ""} {
        dict lappend groups [get_full_name $gate] $pin
        dict set gates [get_full_name $gate] $gate
    }
}
set mean_before [port_mean]
puts $file "port register gates moved"
set moved 0

# Gates off the limit on one side that share a source net get a tap buffer
# at their centre, and the tap then takes its clock as one group. Eight
# lane gates that the first round hung 76 to 100 um from one buffer shared
# its branch, and came out 48 to 53 ps behind it.
set tap_buffer BUFx4_ASAP7_75t_[lindex $vt_flavours 0]
set shared [dict create]
dict for {name pins} $groups {
    set clock [clock_pin [dict get $gates $name]]
    lassign [group_target $clock $pins $mean_before] offset target
    if {abs($offset) <= $group_limit_ps} continue
    set side [expr {$offset > 0 ? "late" : "early"}]
    dict lappend shared "[get_full_name [get_nets -of_objects $clock]] $side" $name
}
set tapped [dict create]
set taps 0
dict for {key names} $shared {
    if {[llength $names] < 2} continue
    set clocks [lmap name $names {clock_pin [dict get $gates $name]}]
    set tap [sta::sta_to_db_inst [buffer_clock_pins $clocks clkbuf_tap_$taps $tap_buffer]]
    incr taps
    set pins [concat {*}[lmap name $names {dict get $groups $name}]]
    lassign [group_target [get_pins [$tap getName]/A] $pins $mean_before] offset target
    puts $file [format "  %s for %d gates on %s" [$tap getName] [llength $names] $key]
    incr moved [move_clock_input [$tap findITerm A] [dict get $branches port:clk] $target]
    foreach name $names {
        dict set tapped $name 1
    }
}

dict for {name pins} $groups {
    if {[dict exists $tapped $name]} continue
    set gate [dict get $gates $name]
    set clock [clock_pin $gate]
    lassign [group_target $clock $pins $mean_before] offset target
    if {abs($offset) <= $group_limit_ps} continue
    incr moved [move_clock_input [[sta::sta_to_db_inst $gate] findITerm CLK] [dict get $branches port:clk] $target]
}
set mean_gates [port_mean]

# Leaf buffers
set leaves [dict create]
foreach pin $clk_pins {
    set driver [driver_pin $pin]
    set cell [get_cells -of_objects $driver]
    if {[string match BUF* [get_property $cell ref_name]]} {
        dict lappend leaves [get_full_name $cell] $pin
    }
}
puts $file "port register leaf buffers moved"
set leaf_moves 0
dict for {name pins} $leaves {
    set leaf [sta::sta_to_db_inst [get_cells -of_objects [driver_pin [lindex $pins 0]]]]
    set input [$leaf findITerm A]
    lassign [group_target [get_pins [$leaf getName]/A] $pins $mean_gates] offset target
    if {abs($offset) <= $group_limit_ps} continue
    set branch [gate_above $leaf]
    set sources {}
    if {[dict exists $branches $branch]} {
        foreach inst [dict get $branches $branch] {
            if {![dict exists $gone $inst] && ![drives_sinks $inst]} {
                lappend sources $inst
            }
        }
    }
    incr leaf_moves [move_clock_input $input $sources $target]
}
set mean_after [port_mean]
puts [format "port registers: %d gates and %d leaf buffers moved, clk mean %.1f ps before, %.1f after" \
    $moved $leaf_moves $mean_before $mean_after]
puts $file [format "%-28s %10d" "port gate taps" $taps]
puts $file [format "%-28s %10d" "port gates moved" $moved]
puts $file [format "%-28s %10d" "port leaf buffers moved" $leaf_moves]

# ----------------------------------------------------------------------------
# Early port registers on clk
# ----------------------------------------------------------------------------

# The east-edge egress registers hang early on their leaf nets. Those that
# lead the mean of the clk port registers by more than the limit get a
# buffer of their own, one for each leaf net and round.
set delayed 0
foreach round {1 2 3 4} {
    set arrivals [lmap pin $clk_pins {late_arrival $pin}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set early [dict create]
    foreach pin $clk_pins arrival $arrivals {
        if {$arrival < $mean - $port_early_limit_ps} {
            dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    puts [format "port registers, round %d: clk mean %.1f ps, %d early in %d leaf nets" \
        $round $mean [tcl::mathop::+ 0 {*}[lmap pins [dict values $early] {llength $pins}]] [dict size $early]]
    if {[dict size $early] == 0} break

    dict for {net pins} $early {
        buffer_clock_pins $pins clkbuf_port_$round
        incr delayed
    }
}
puts "port registers: $delayed clock buffers added"
puts $file [format "%-28s %10d" "port clock buffers" $delayed]

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------

# Leaf nets whose extracted wire leaves a register's clock pin over the
# limit are split: the slow pins get a buffer of their own.
set split 0
set slow [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $clock_slew_limit_ps} {
        dict lappend slow [get_full_name [get_nets -of_objects $pin]] $pin
    }
}
dict for {net pins} $slow {
    buffer_clock_pins $pins clkbuf_slew
    incr split
}
puts "clock pin slew: $split leaf nets split for pins over $clock_slew_limit_ps ps"
puts $file [format "%-28s %10d" "clock leaf nets split" $split]
