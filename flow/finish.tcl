# ============================================================================
# finish.tcl : fill, final database, parasitics and reports
# ============================================================================

source [file dirname [info script]]/settings.tcl

set build   $env(BUILD)
set reports $build/reports

read_db $build/5_2_route.odb
source [file dirname [info script]]/read_libs.tcl

# set_rc.tcl gives M8 and M9 the extraction rules' resistance, which the
# platform leaves at zero (PSM-0021 otherwise).
source [file dirname [info script]]/set_rc.tcl
set ::clock_tree_built 1
read_sdc $env(SDC)

set_thread_count $threads
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------

# Plain fillers only. The decap cells carry M1 shapes in their layout that
# the LEF does not show, and after routing they can break spacing to wires.
filler_placement $filler_cells
check_placement
global_connect

# Every site of every row must be covered by a cell, a tap or a filler.
set covered [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    dict incr covered [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set lengths [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict incr lengths [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set open 0
dict for {y length} $lengths {
    if {![dict exists $covered $y] || [dict get $covered $y] < $length} {
        incr open
    }
}
if {$open} {
    error "$open rows are not completely filled"
}
puts "fill: all [dict size $lengths] rows filled"

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $build/6_final.odb
write_def $build/6_final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/6_final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The platform has one set of extraction rules, read at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/6_final.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set file [open $reports/6_timing.txt w]
puts $file [format "%-24s %10.1f ps" "setup WNS at ss" [sta::worst_slack -max -corner ss]]
puts $file [format "%-24s %10.1f ps" "setup TNS at ss" [sta::total_negative_slack -max -corner ss]]
puts $file [format "%-24s %10.1f ps" "hold WNS at ff" [sta::worst_slack -min -corner ff]]
puts $file [format "%-24s %10.1f ps" "hold TNS at ff" [sta::total_negative_slack -min -corner ff]]
puts $file [format "%-24s %10.1f ps" "clk mean arrival at ss" [mean_clock_arrival clk ss]]
puts $file [format "%-24s %10.1f ps" "clk mean arrival at ff" [mean_clock_arrival clk ff]]
close $file

report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -format full_clock_expanded > $reports/6_setup_paths.txt
report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -format full_clock_expanded > $reports/6_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.txt
report_clock_skew -setup > $reports/6_skew.txt
report_clock_skew -hold >> $reports/6_skew.txt

# Power without a workload, at the default activity. The sign-off figure
# comes from the long workload instead.
report_power -corner ss > $reports/6_power_ss.txt
report_power -corner ff > $reports/6_power_ff.txt

tee -file $reports/6_cells.txt -quiet {report_cell_usage}
tee -file $reports/6_area.txt -quiet {report_design_area}

# Layout picture with the power mesh and fill hidden.
save_image -width 1600 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/*} false} \
    $reports/6_final.png
