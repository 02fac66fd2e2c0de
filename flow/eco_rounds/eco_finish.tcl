# ============================================================================
# eco_finish.tcl : corner check, fill and views of an ECO round
# ============================================================================

source [file dirname [info script]]/settings.tcl

set build    $env(BUILD)
set reports  $build/reports
set to       $env(ECO_TO)
set attempt  [expr {[info exists env(ATTEMPT)] ? $env(ATTEMPT) : 1}]
set attempts [expr {[info exists env(ATTEMPTS)] ? $env(ATTEMPTS) : 1}]

read_db $build/${to}_routed.odb
source [file dirname [info script]]/eco_timing.tcl
set_thread_count $threads
set block [ord::get_db_block]
set file [open $reports/$to.txt a]

# ----------------------------------------------------------------------------
# Corner spacing
# ----------------------------------------------------------------------------

# Each corner marker is patched (patch_corner in eco_hold.tcl), and the
# patched route is written back and checked again in the next pass, a
# session of its own, up to PASSES passes. Where no patch fits, or where a
# patch brought a marker of another type that the attempt's first check did
# not show, both nets of the marker go into the touch-up list, and the next
# attempt routes them again from this route, together with the nets of
# every such marker before in the round. With only the latest markers' nets,
# a net routed again next to one that was held brought back a marker that
# an earlier touch-up had cleared (run 41). Markers left after the last
# attempt or pass stay in the database for sign-off to report.
# The check covers the whole die, so it runs in the last round only
# (ECO_CORNERS=1), where it also finds the markers of the rounds before.
set pass   [expr {[info exists env(PASS)] ? $env(PASS) : 1}]
set passes [expr {[info exists env(PASSES)] ? $env(PASSES) : 1}]
if {[info exists env(ECO_CORNERS)] && $env(ECO_CORNERS)} {
    source [file dirname [info script]]/eco_hold.tcl
    set start [clock seconds]
    lassign [corner_markers $block $reports/${to}_corner_${attempt}_$pass.rpt] \
        markers marker_nets corners others edge_markers
    puts $file [format "%-28s %10d" "corner markers" $markers]
    puts $file [format "%-28s %10d" "corner markers on edges" [llength $edge_markers]]
    puts $file [format "%-28s %10d s" "corner check" [expr {[clock seconds] - $start}]]

    # Markers of other types, kept at the first pass of an attempt and
    # compared at the later ones
    set baseline $build/${to}_others.txt
    set touch [dict create]
    if {$pass == 1} {
        set stream [open $baseline w]
        puts $stream [join $others \n]
        close $stream
    } else {
        set stream [open $baseline]
        set known [split [string trim [read $stream]] \n]
        close $stream
        set brought 0
        foreach other $others {
            if {$other in $known} continue
            incr brought
            puts $file "  patch pass $pass: new [lindex $other 0] marker on [lindex $other 1] at [lrange $other 2 5]"
            foreach name [lindex $other 6] {
                set net [$block findNet $name]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set touch $name 1
                }
            }
        }
        puts $file [format "%-28s %10d" "other markers brought" $brought]
    }

    set patched 0
    if {$pass < $passes} {
        set stream [open $build/${to}_patches.txt a]
        foreach corner $corners {
            set patch [patch_corner $block $corner]
            if {[llength $patch]} {
                puts $stream "attempt $attempt pass $pass: $patch"
                incr patched
            } else {
                foreach name [lindex $corner 5] {
                    if {[dict exists $marker_nets $name]} {
                        dict set touch $name 1
                    }
                }
            }
        }
        set edge_patched 0
        foreach corner $edge_markers {
            set patch [patch_corner $block $corner 1]
            if {[llength $patch]} {
                puts $stream "attempt $attempt pass $pass, worker edge: $patch"
                incr edge_patched
            }
        }
        close $stream
        puts $file [format "%-28s %10d" "corner markers patched" $patched]
        puts $file [format "%-28s %10d" "edge markers patched" $edge_patched]
        incr patched $edge_patched
    } else {
        dict for {name net} $marker_nets {
            dict set touch $name 1
        }
    }
    if {$patched > 0} {
        if {[dict size $touch]} {
            add_to_list $build/${to}_touch.txt [dict keys $touch]
        }
        puts $file "route attempt $attempt pass $pass: $patched corner markers patched, checked again next"
        close $file
        write_db  $build/${to}_routed.odb
        write_def $build/${to}_routed.def
        exit 4
    }
    if {[dict size $touch] && $attempt < $attempts} {
        set count [add_to_list $build/${to}_touch.txt [dict keys $touch]]
        puts $file "route attempt $attempt: $markers corner markers, [dict size $touch] nets without patch, $count to touch up"
        close $file
        exit 3
    }
} else {
    puts $file [format "%-28s %10s" "corner check" "last round"]
}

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
