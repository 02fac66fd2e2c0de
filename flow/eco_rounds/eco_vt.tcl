# ============================================================================
# eco_vt.tcl : faster clock buffers for late port registers
# ============================================================================

# Sourced by eco.tcl in the last round, with the routed database, its
# parasitics, the functional SDC and the report file open.

source [file dirname [info script]]/eco_ports.tcl

# ----------------------------------------------------------------------------
# Late leaf buffers
# ----------------------------------------------------------------------------

# The registers that the tree builder split off far from their lane hang one
# buffer deeper and stay the latest port registers after the clock rounds
# (egress lane 1, 45.6 ps after the mean at SS in sign-off, against 45.45).
# A leaf buffer whose loads are all port registers more than the margin
# after the mean takes the SLVT cell of its size. Only the master changes,
# so the routes stay as they are.
set late_margin_ps 40.0
set mean [port_mean]

set late [dict create]
foreach pin $clk_pins {
    if {[late_arrival $pin] - $mean > $late_margin_ps} {
        dict set late [get_full_name $pin] 1
    }
}

set swapped {}
set seen [dict create]
foreach pin $clk_pins {
    if {![dict exists $late [get_full_name $pin]]} continue
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    if {[dict exists $seen [get_full_name $cell]]} continue
    dict set seen [get_full_name $cell] 1
    set master [get_property $cell ref_name]
    if {![regexp {^(BUFx\d+f?)_ASAP7_75t_L$} $master -> size]} continue

    set loads [get_pins -of_objects $net -filter "direction == input"]
    set all_late 1
    foreach load $loads {
        if {![dict exists $late [get_full_name $load]]} {
            set all_late 0
        }
    }
    if {!$all_late} continue

    set latest_before [tcl::mathfunc::max {*}[lmap load $loads {late_arrival $load}]]
    replace_cell $cell ${size}_ASAP7_75t_SL
    set latest_after [tcl::mathfunc::max {*}[lmap load $loads {late_arrival $load}]]
    lappend swapped [get_full_name $cell]
    puts $file [format "  %-40s %s to SLVT, latest %.1f to %.1f ps" [get_full_name $cell] $master \
        [expr {$latest_before - $mean}] [expr {$latest_after - $mean}]]
}

set mean [port_mean]
set latest [tcl::mathfunc::max {*}[lmap pin $clk_pins {late_arrival $pin}]]
puts $file [format "%-28s %10d" "leaf buffers to SLVT" [llength $swapped]]
puts $file [format "%-28s %10.1f ps" "latest port register" [expr {$latest - $mean}]]
