# ============================================================================
# cts.tcl : clock trees, macro clock taps and timing repair
# ============================================================================

source [file dirname [info script]]/settings.tcl

set build   $env(BUILD)
set reports $build/reports

read_db $build/3_scan.odb
source [file dirname [info script]]/read_libs.tcl
source [file dirname [info script]]/set_rc.tcl
source [file dirname [info script]]/constraints.tcl

set_thread_count $threads
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# The platform estimates clock wires at 51 ohm/um, well above the M5 and M6
# that the trees use.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the macros on a tree of their own, clocked well
# before the registers that write them. They are hung on the register tree
# once it is built.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        [$inst findITerm clk] disconnect
    }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# SLVT buffers and gates took the lane groups' mean clock arrival from 506
# to 439 ps against the flop flavour (run 53), for about 3% of the
# instances.
set clock_buffer $clock_buffer_cell
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $gate_cell} {
        $inst swapMaster $gate_master
    }
}
detailed_placement

# Leaf clusters are held to 20 sinks within 25 um, which took an eighth off
# the hold misses before repair against clustering by capacitance alone.
# Dummy loads are left out, because the tree builder finds no LEF master for
# its dummy inverter in this kit copy (CTS-0118).
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 25 \
    -repair_clock_nets -dont_use_dummy_load

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------

# The SDC is read again now that the tree exists, so the port delays count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
source [file dirname [info script]]/constraints.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------

# A few sinks lie far from the rest of their leaf cluster, and their clock
# pins saw up to 126 ps of slew at ss. The far sinks of each such net get
# a buffer of their own, one for each group of them within 20 um, at the
# group's centre. One buffer at the centre of all the far sinks of a net
# left some of them 70 um away with 65 ps (run 58, step c1).
#
# Where the net's driver is a tree buffer, the new buffer is its clone,
# driven from the same net, so that the far sinks keep their level of the
# tree. A buffer inserted below the leaf put one port register 42 ps after
# the rest of its group after routing in run 57 (358.5 ps against 307.4 to
# 320.3 ps), which set that run's port-register spread. Behind a clock gate
# or a port group's own buffer, whose input is not the tree's to share, the
# buffer is inserted below as before.
#
# The estimate here reads low for a long leaf wire: in run 57 the routed
# slew at tt came to at most 1.23 times this stage's estimate at ss over the
# register clock pins, and three register pins that this stage put at
# 56.9 ps, 80 um from their leaf buffer, routed to 69.8 ps against the 60 ps
# limit. Register clock pins are therefore split from 48 ps on (60 / 1.25).
# The lane gates' clock pins keep 60 ps: a buffer ahead of a gate adds its
# delay to the gate's whole group, which the port group passes below
# balance, and sign-off's clock pin slew counts register pins only.
set slew_limit_ps 48.0
set gate_slew_limit_ps 60.0
set far_group_um 20.0
set clones 0
proc split_far_sinks {} {
    global block clock_buffer slew_limit_ps gate_slew_limit_ps far_group_um clones
    set far [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(SDF|DFF|ICG)} $master]} continue
        set limit [expr {[string match ICG* $master] ? $gate_slew_limit_ps : $slew_limit_ps}]
        set iterm [$inst findITerm CLK]
        if {[get_property [get_pins [$inst getName]/CLK] slew_max] > $limit} {
            dict lappend far [[$iterm getNet] getName] $iterm
        }
    }
    set reach [ord::microns_to_dbu $far_group_um]
    set inserted 0
    set cloned 0
    dict for {name iterms} $far {
        set driver [[[$block findNet $name] getFirstOutput] getInst]
        set clonable [expr {[string match BUF* [[$driver getMaster] getName]] \
            && ![regexp {^clkbuf_port_\d+$} [$driver getName]]}]
        while {[llength $iterms]} {
            set seed [[lindex $iterms 0] getBBox]
            set group {}
            set rest {}
            foreach iterm $iterms {
                set box [$iterm getBBox]
                if {abs([$box xCenter] - [$seed xCenter]) + abs([$box yCenter] - [$seed yCenter]) <= $reach} {
                    lappend group $iterm
                } else {
                    lappend rest $iterm
                }
            }
            set iterms $rest
            set xs {}
            set ys {}
            foreach iterm $group {
                set box [$iterm getBBox]
                lappend xs [$box xCenter]
                lappend ys [$box yCenter]
            }
            set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
            set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
            if {$clonable} {
                set clone [odb::dbInst_create $block [$driver getMaster] clkbuf_clone_$clones]
                set net [odb::dbNet_create $block clknet_clone_$clones]
                incr clones
                $net setSigType CLOCK
                [$clone findITerm Y] connect $net
                [$clone findITerm A] connect [[$driver findITerm A] getNet]
                foreach iterm $group {
                    $iterm disconnect
                    $iterm connect $net
                }
                $clone setLocation $x $y
                $clone setPlacementStatus PLACED
                $clone setSourceType TIMING
                incr cloned
            } else {
                set pins [lmap iterm $group {get_pins [[$iterm getInst] getName]/CLK}]
                # insert_buffer appends a number to the names it is given.
                set buffer [insert_buffer -buffer_cell $clock_buffer -net [get_nets $name] -load_pins $pins \
                    -location [list [um $x] [um $y]] -buffer_name clkbuf_far_ -net_name clknet_far_]
                [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
                incr inserted
            }
        }
    }
    estimate_parasitics -placement
    return [list [dict size $far] $cloned $inserted]
}
lassign [split_far_sinks] nets cloned inserted
puts "clock pin slew: $nets nets split, $cloned leaf buffers cloned and $inserted inserted below, for register pins over $slew_limit_ps ps and gate pins over $gate_slew_limit_ps ps"

# ----------------------------------------------------------------------------
# Clock taps
# ----------------------------------------------------------------------------

# Follows a net back through buffers only, so a net behind a clock gate
# never matches.
proc ungated_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc late {pin} {
    return [get_property $pin arrival_max_rise]
}

# Any buffer of the ungated clk tree can serve as a tap, except the port
# groups' and the macros' own.
proc clock_taps {block} {
    set taps {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || [regexp {^clkbuf_(port|macro)_} [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [$output getSigType] eq "CLOCK" && [ungated_source $output] eq "clk"} {
            lappend taps $inst
        }
    }
    return $taps
}
set taps [clock_taps $block]

# ----------------------------------------------------------------------------
# Macro clock taps
# ----------------------------------------------------------------------------

# Each macro gets a clock buffer of its own beside its clock pin. Its tap
# puts the macro edge 40 ps ahead of the registers that write the macro at
# ss, which gives the 50 ps hold of every macro input part of its margin.
# The lead at ff is about half of that at ss (run 53: 10 to 25 ps at ff for
# a target of 25 ps at ss, and 841 macro inputs within the hold margin). Those
# registers lose only setup by it, and they sit at the channel mouth.
set macro_lead_ps 40.0
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set targets [dict create]
set buffers [dict create]
foreach macro $macros {
    set name [$macro getName]
    set launch [lmap pin [get_fanin -to [get_pins $name/*_in*] -startpoints_only -flat] {late $pin}]
    dict set targets $macro [expr {[median $launch] - $macro_lead_ps}]

    # The buffer goes into the channel beside the pin, and detailed
    # placement moves it onto a free site.
    regexp {\[(\d+)} $name -> lane
    set pin [[$macro findITerm clk] getBBox]
    set box [$macro getBBox]
    set side [expr {2 * [$pin xCenter] < [$box xMin] + [$box xMax] ? -1 : 1}]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$lane]
    $buffer setLocation \
        [expr {[$pin xCenter] + $side * [ord::microns_to_dbu 2.0] - ($side < 0) * [$buffer_master getWidth]}] \
        [expr {[$pin yCenter] - [ord::microns_to_dbu 1.0]}]
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    set net [odb::dbNet_create $block clknet_macro_$lane]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$macro findITerm clk] connect $net
    dict set buffers $macro $buffer
}

# The tap is searched within 100 um, the wire to a distant one counting
# 0.1 ps/um. The delay from the tap to the buffer's output is taken as
# 20 ps in the first pass and as measured in the later ones.
set tap_radius_um 100.0
set delays [dict create]
foreach macro $macros {
    dict set delays $macro 20.0
}
foreach pass {1 2 3} {
    foreach macro $macros {
        set pin [[$macro findITerm clk] getBBox]
        set best ""
        set best_score Inf
        foreach tap $taps {
            set box [[$tap findITerm Y] getBBox]
            set distance [um [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]]
            if {$distance > $tap_radius_um} continue
            set arrival [expr {[late [get_pins [$tap getName]/Y]] + [dict get $delays $macro]}]
            set score [expr {abs($arrival - [dict get $targets $macro]) + 0.1 * $distance}]
            if {$score < $best_score} {
                set best $tap
                set best_score $score
            }
        }
        if {$best eq ""} {
            error "no clk tree buffer within $tap_radius_um um of [$macro getName]"
        }
        set input [[dict get $buffers $macro] findITerm A]
        $input disconnect
        $input connect [[$best findITerm Y] getNet]
    }
    estimate_parasitics -placement
    foreach macro $macros {
        set buffer [dict get $buffers $macro]
        set tap [[[$buffer findITerm A] getNet] getFirstOutput]
        dict set delays $macro [expr {[late [get_pins [$buffer getName]/Y]] - [late [get_pins [[$tap getInst] getName]/Y]]}]
    }
}

# ----------------------------------------------------------------------------
# Port register groups
# ----------------------------------------------------------------------------

# The tree builder balances the gated lanes against the ungated registers
# only coarsely, so the port registers' groups came out 80 ps apart at this
# stage (run 53). Each group gets a buffer of its own, driven from a tap of
# the ungated tree, and the taps are chosen so that every group's mean
# arrival meets one target. A gated group is the lane gate with its subtree, and
# the ungated port registers are grouped by 20 um tiles.

proc data_ports {ports} {
    set kept {}
    foreach port $ports {
        if {![regexp {^(clk|pclk|rst_n|presetn|scan_.*)$} [get_full_name $port]]} {
            lappend kept $port
        }
    }
    return $kept
}

set port_registers [dict create]
foreach pin [get_fanout -from [data_ports [all_inputs]] -endpoints_only -flat] {
    if {![get_property $pin is_port] && [get_property $pin lib_pin_name] eq "D"} {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}
foreach pin [get_fanin -to [data_ports [all_outputs]] -startpoints_only -flat] {
    if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}

# The clock gate above a register, through buffers only, or "".
proc gate_above {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getInst]
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set tile [ord::microns_to_dbu 20.0]
set loads [dict create]
set members [dict create]
dict for {name unused} $port_registers {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    if {[[$inst getMaster] getName] eq $macro_cell || [get_name [get_property [get_pins $name/CLK] clocks]] ne "clk"} continue
    set gate [gate_above $inst]
    if {$gate ne ""} {
        set key [$gate getName]
        dict set loads $key [list [$gate findITerm CLK]]
    } else {
        set box [$inst getBBox]
        set key tile_[expr {[$box xMin] / $tile}]_[expr {[$box yMin] / $tile}]
        dict lappend loads $key [$inst findITerm CLK]
    }
    dict lappend members $key $name
}
set groups [dict create]
dict for {key list} $loads {
    dict set groups $key loads $list
    dict set groups $key registers [dict get $members $key]
}

proc group_mean {group} {
    set sum 0.0
    foreach name [dict get $group registers] {
        set sum [expr {$sum + [late [get_pins $name/CLK]]}]
    }
    return [expr {$sum / [llength [dict get $group registers]]}]
}

proc distance_um {a b} {
    return [ord::dbu_to_microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}

proc load_centre {loads} {
    set xs {}
    set ys {}
    foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                 [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# Each group's buffer drives its loads on a net of its own and stands
# beside its tap, so that moving it changes no other group's tap load. The
# ungated registers of a tile first get a buffer at their centre, so that
# the long wire from the tap side ends at one pin, like a lane gate's. With
# the group buffer midway between tap and loads instead, the passes swung
# between 344.7 and 411.5 ps (run 55), and with the tile registers on the
# long wire itself their clock pins saw 72 to 104 ps of slew (run 53).
set port_master [[ord::get_db] findMaster $port_buffer_cell]

# Puts a new clock buffer at the centre of the loads, between them and
# their present net.
proc buffer_loads {loads name} {
    global block port_master
    set buffer [odb::dbInst_create $block $port_master clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set old ""
    foreach iterm $loads {
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $old
    lassign [load_centre $loads] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    return $buffer
}

set index 0
dict for {key group} $groups {
    set loads [dict get $group loads]
    set first [lindex $loads 0]
    if {[llength $loads] > 1 || ![string match ICG* [[[$first getInst] getMaster] getName]]} {
        set leaf [buffer_loads $loads port_leaf_$index]
        set loads [list [$leaf findITerm A]]
    }
    set buffer [buffer_loads $loads port_$index]
    dict set groups $key buffer $buffer
    dict set groups $key centre [load_centre $loads]
    incr index
}
estimate_parasitics -placement

# The delay from a tap's output to the group's mean arrival is measured
# after each pass, and a move to another tap is counted at 0.3 ps for each
# um that the buffer's wire grows. Taps are searched within 100 um. The
# target is the latest of the groups' earliest reachable arrivals, so that
# every group can meet it.
set port_tap_radius_um 100.0
set port_ps_per_um     0.3
proc tap_xy {tap} {
    set box [$tap getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set tap_arrival [dict create]
foreach tap $taps {
    dict set tap_arrival $tap [late [get_pins [$tap getName]/Y]]
}
dict for {key group} $groups {
    set buffer [dict get $group buffer]
    set source [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
    dict set groups $key delay [expr {[group_mean $group] - [late [get_pins [$source getName]/Y]]}]
    dict set groups $key wire [distance_um [tap_xy $source] [dict get $group centre]]
}

set port_target 0.0
dict for {key group} $groups {
    set earliest Inf
    foreach tap $taps {
        set wire [distance_um [tap_xy $tap] [dict get $group centre]]
        if {$wire > $port_tap_radius_um} continue
        set arrival [expr {[dict get $tap_arrival $tap] + [dict get $group delay] \
            + $port_ps_per_um * ($wire - [dict get $group wire])}]
        set earliest [expr {min($earliest, $arrival)}]
    }
    if {$earliest > $port_target} {
        set port_target $earliest
        set limiting $key
    }
}
puts [format "port registers: %d groups, target %.1f ps set by %s" [dict size $groups] $port_target $limiting]

# Each pass legalizes the buffers before it measures, since detailed
# placement moved them off their taps and widened the spread by about 10 ps
# after the passes (run 53, step e9). From the second pass on, a group
# stays on its tap unless another brings it
# 2 ps closer to the target, and each group hung on a tap in the pass
# counts 0.5 ps on that tap, so that the groups do not swing between taps.
# A group buffer that drives its loads over a long wire left up to 104 ps
# of slew at their clock pins (run 53), so after the fifth pass the far
# sinks get their own buffer as after the tree, and two more passes follow.
proc measure_port_groups {pass} {
    global groups taps tap_arrival
    foreach tap $taps {
        dict set tap_arrival $tap [late [get_pins [$tap getName]/Y]]
    }
    set means {}
    dict for {key group} $groups {
        set mean [group_mean $group]
        lappend means $mean
        set source [dict get $group source]
        dict set groups $key delay [expr {$mean - [dict get $tap_arrival $source]}]
        dict set groups $key wire [distance_um [tap_xy $source] [dict get $group centre]]
    }
    puts [format "port registers, pass %s: group means %.1f to %.1f ps" $pass \
        [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

foreach pass {1 2 3 4 5 6 7} {
    set hung [dict create]
    dict for {key group} $groups {
        set buffer [dict get $group buffer]
        set best ""
        set best_miss Inf
        if {[dict exists $group source]} {
            set best [dict get $group source]
            set best_miss [expr {abs([dict get $tap_arrival $best] + [dict get $group delay] - $port_target) - 2.0}]
        }
        foreach tap $taps {
            set wire [distance_um [tap_xy $tap] [dict get $group centre]]
            if {$wire > $port_tap_radius_um} continue
            set load 0
            if {[dict exists $hung $tap]} {
                set load [dict get $hung $tap]
            }
            set arrival [expr {[dict get $tap_arrival $tap] + [dict get $group delay] \
                + $port_ps_per_um * ($wire - [dict get $group wire]) + 0.5 * $load}]
            set miss [expr {abs($arrival - $port_target)}]
            if {$miss < $best_miss} {
                set best $tap
                set best_miss $miss
            }
        }
        dict incr hung $best
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [[$best findITerm Y] getNet]
        lassign [tap_xy $best] x y
        $buffer setLocation $x $y
        dict set groups $key source $best
    }
    detailed_placement
    estimate_parasitics -placement
    measure_port_groups $pass
    if {$pass == 5} {
        lassign [split_far_sinks] nets cloned inserted
        puts "clock pin slew: $nets nets split after the port groups, $cloned cloned and $inserted inserted"
        measure_port_groups "5, split"
    }
}

# The taps give arrivals in steps of 10 to 20 ps, and after the passes a
# group could stay 12 ps off the target (run 53). Each group more than 3 ps
# off then takes the next smaller or larger buffer. That took the means
# from 368.1 to 391.8 ps to 370.9 to 391.1 ps, and a second such step,
# which also changes the load on shared taps, spread them to 363.6 to
# 397.6 ps, so there is one.
set port_sizes {}
foreach size {4 6f 8 12 16f 24} {
    lappend port_sizes BUFx${size}_ASAP7_75t_SL
}
set steps {}
dict for {key group} $groups {
    set buffer [dict get $group buffer]
    set error [expr {[group_mean $group] - $port_target}]
    set size [lsearch -exact $port_sizes [[$buffer getMaster] getName]]
    if {$error > 3.0 && $size < [llength $port_sizes] - 1} {
        lappend steps $buffer [lindex $port_sizes $size+1]
    } elseif {$error < -3.0 && $size > 0} {
        lappend steps $buffer [lindex $port_sizes $size-1]
    }
}
foreach {buffer size} $steps {
    $buffer swapMaster [[ord::get_db] findMaster $size]
}
detailed_placement
estimate_parasitics -placement
measure_port_groups "trim, [expr {[llength $steps] / 2}] resized"

# Buffers that the moves left without a load go.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [$output getITerms]] > 1} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
}
set taps [clock_taps $block]
estimate_parasitics -placement

detailed_placement
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Placement repaired hold against ideal clocks and left 4 to 7 buffers in
# series behind each west input, where the ingress registers now have
# 47 ps of hold slack and the strip overflows in global route. Those buffers
# are taken out and hold is repaired against the tree. An empty name list
# would strip every buffer, the clock trees too.
set early_hold {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        lappend early_hold [$inst getName]
    }
}
if {[llength $early_hold]} {
    remove_buffers {*}$early_hold
}
puts "hold buffers from placement removed: [llength $early_hold]"
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

# The platform bars the HB delay cells along with every *xp* cell. Hold
# repair may use them, since one HB4xp67 stands in for three or four BUFx2
# and the west strip has no room for chains of them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

repair_timing -setup -setup_margin $setup_margin_ps

# Hold misses within the margin by endpoint class, before repair
set classes [dict create port 0 macro 0 scan 0 data 0]
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $hold_margin_ps] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
        dict incr classes port
    } elseif {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_cell} {
        dict incr classes macro
    } elseif {[get_property $pin lib_pin_name] eq "SI"} {
        dict incr classes scan
    } else {
        dict incr classes data
    }
}
set file [open $reports/4_hold_classes.txt w]
puts $file [format "%-24s %8s" "endpoint class" "misses"]
dict for {class count} $classes {
    puts $file [format "%-24s %8d" $class $count]
}
close $file

repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 40

detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Insertion at the register clock pins, late at ss and early at ff. The
# macros are listed apart with their lead over the registers that write
# them.
set file [open $reports/4_clock.txt w]
puts $file [format "%-6s %7s %9s %9s %9s %9s %9s %9s" clock sinks "ss min" "ss mean" "ss max" "ff min" "ff mean" "ff max"]
foreach clock {clk pclk} {
    set late_times  {}
    set early_times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_cell} continue
        lappend late_times  [get_property $pin arrival_max_rise]
        lappend early_times [get_property $pin arrival_min_rise]
    }
    puts $file [format "%-6s %7d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $clock [llength $late_times] \
        [tcl::mathfunc::min {*}$late_times] [expr {[tcl::mathop::+ {*}$late_times] / [llength $late_times]}] \
        [tcl::mathfunc::max {*}$late_times] \
        [tcl::mathfunc::min {*}$early_times] [expr {[tcl::mathop::+ {*}$early_times] / [llength $early_times]}] \
        [tcl::mathfunc::max {*}$early_times]]
}
puts $file ""
puts $file [format "%-36s %-32s %18s %18s" macro "tap net" "lead at ss, ps" "lead at ff, ps"]
foreach macro $macros {
    set name [$macro getName]
    set launch [get_fanin -to [get_pins $name/*_in*] -startpoints_only -flat]
    set pin [get_pins $name/clk]
    set lead_ss [expr {[median [lmap start $launch {get_property $start arrival_max_rise}]] \
        - [get_property $pin arrival_max_rise]}]
    set lead_ff [expr {[median [lmap start $launch {get_property $start arrival_min_rise}]] \
        - [get_property $pin arrival_min_rise]}]
    set tap [[[dict get $buffers $macro] findITerm A] getNet]
    puts $file [format "%-36s %-32s %18.1f %18.1f" [string map {\\ {}} $name] [$tap getName] $lead_ss $lead_ff]
}
puts $file ""
puts $file [format "%-50s %9s %9s %-28s %8s  %s" "port register group" registers "ss ps" tap "wire um" buffer]
dict for {key group} $groups {
    set buffer [dict get $group buffer]
    set source [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
    puts $file [format "%-50s %9d %9.1f %-28s %8.1f  %s" [string map {\\ {}} $key] [llength [dict get $group registers]] \
        [group_mean $group] [$source getName] [distance_um [tap_xy $source] [dict get $group centre]] \
        [[$buffer getMaster] getName]]
}
set slews {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
        lappend slews [get_property [get_pins [$inst getName]/CLK] slew_max]
    }
}
puts $file ""
puts $file [format "%-36s %8.1f ps" "worst clock pin slew at ss" [tcl::mathfunc::max {*}$slews]]
close $file

set file [open $reports/4_timing.txt w]
puts $file [format "%-24s %10.1f ps" "setup WNS at ss" [sta::worst_slack -max -corner ss]]
puts $file [format "%-24s %10.1f ps" "setup TNS at ss" [sta::total_negative_slack -max -corner ss]]
foreach corner {ss ff} {
    puts $file [format "%-24s %10.1f ps" "hold WNS at $corner" [sta::worst_slack -min -corner $corner]]
    puts $file [format "%-24s %10.1f ps" "hold TNS at $corner" [sta::total_negative_slack -min -corner $corner]]
}
close $file

report_clock_skew -setup > $reports/4_skew.txt
report_clock_skew -hold >> $reports/4_skew.txt
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -format full_clock_expanded > $reports/4_setup_paths.txt
report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -format full_clock_expanded > $reports/4_hold_paths.txt
tee -file $reports/4_cells.txt -quiet {report_cell_usage}

write_db $build/4_cts.odb
