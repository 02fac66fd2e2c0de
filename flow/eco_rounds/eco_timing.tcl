# ============================================================================
# eco_timing.tcl : libraries and constraints of an ECO session
# ============================================================================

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
