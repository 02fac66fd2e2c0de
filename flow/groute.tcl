# ============================================================================
# groute.tcl : global route, congestion map and timing
# ============================================================================

source [file dirname [info script]]/settings.tcl

set build   $env(BUILD)
set reports $build/reports

read_db $build/4_cts.odb
source [file dirname [info script]]/read_libs.tcl
source [file dirname [info script]]/set_rc.tcl
set ::clock_tree_built 1
source [file dirname [info script]]/constraints.tcl

set_thread_count $threads
set_dont_use $dont_use_cells

# Hold repair may use the HB delay cells, which the platform bars with
# every *xp* cell.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Signals stay on M2 to M7 and the clock trees on M4 to M7. M8 and M9 carry
# only the power mesh.
set_routing_layers -signal $signal_layers -clock $clock_layers

# The detailed router spent most of its time on M2 (run 48: 11,000 of the
# 18,571 violations of its first pass, mostly end-of-line keep-out and
# shorts between pin access wires). Half of M2 and a third of M3 are kept
# back for pin access, and a fifth of the upper layers. On the tree of
# run 53 this moved a quarter of the M2 demand to M3 and M4 without
# overflow, the west strip included.
foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Total overflow from the usage table that the router prints when verbose.
proc overflow {log} {
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> h v total]} {
        error "no usage table in the global router's output"
    }
    return $total
}

# tee expands its command as a list without substitution, so the command is
# built as a list here; in braces the report went to a file literally named
# "$reports/5_1_congestion.rpt".
tee -variable route_log [list global_route -allow_congestion -congestion_iterations 30 -verbose \
    -congestion_report_file $reports/5_1_congestion.rpt]

# Congestion heat map over the placed cells, nets hidden.
save_image -width 1600 \
    -display_option {{Nets/*} false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $reports/5_1_congestion.png

if {[overflow $route_log] > 0} {
    write_db $build/5_1_grt_failed.odb
    puts stderr "global route left [overflow $route_log] overflow, see $reports/5_1_congestion.png"
    exit 1
}

# ----------------------------------------------------------------------------
# Repair with global-route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing

# Run 55 routed 37 pins over the Liberty's 320 ps at SS (worst 448 ps) where
# this repair had left none, so nets are repaired to 80% of the limit.
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
global_route -start_incremental
detailed_placement
tee -variable route_log [list global_route -end_incremental -verbose \
    -congestion_report_file $reports/5_1_congestion_repair.rpt]
if {[overflow $route_log] > 0} {
    write_db $build/5_1_grt_failed.odb
    puts stderr "repair left [overflow $route_log] overflow in global route"
    exit 1
}

check_placement
global_connect
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------------

set file [open $reports/5_1_timing.txt w]
puts $file [format "%-24s %10.1f ps" "setup WNS at ss" [sta::worst_slack -max -corner ss]]
puts $file [format "%-24s %10.1f ps" "setup TNS at ss" [sta::total_negative_slack -max -corner ss]]
foreach corner {ss ff} {
    puts $file [format "%-24s %10.1f ps" "hold WNS at $corner" [sta::worst_slack -min -corner $corner]]
    puts $file [format "%-24s %10.1f ps" "hold TNS at $corner" [sta::total_negative_slack -min -corner $corner]]
}
close $file

report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -format full_clock_expanded > $reports/5_1_setup_paths.txt
report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -format full_clock_expanded > $reports/5_1_hold_paths.txt
tee -file $reports/5_1_wire_length.txt -quiet {report_wire_length -net * -global_route -summary}

write_db $build/5_1_grt.odb

