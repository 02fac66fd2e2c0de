# ============================================================================
# eco_ports.tcl : port registers on clk and their clock arrivals
# ============================================================================

# Sourced with the routed database, its parasitics and the functional SDC.
# Arrivals are the late ss values.

proc clock_pin {instance} {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
            return $pin
        }
    }
    error "[get_full_name $instance] has no CLK pin"
}

proc late_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc port_mean {} {
    global clk_pins
    return [mean [lmap pin $clk_pins {late_arrival $pin}]]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# A register counts when an input port other than a clock, reset or scan
# port reaches its D pin, or when it reaches such an output port.
set data_inputs {}
foreach port [all_inputs] {
    if {![regexp {^(clk|pclk|rst_n|presetn|scan_.*)$} [get_full_name $port]]} {
        lappend data_inputs $port
    }
}
set data_outputs {}
foreach port [all_outputs] {
    if {![regexp {^scan_} [get_full_name $port]]} {
        lappend data_outputs $port
    }
}

set port_registers [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    if {![get_property $pin is_port] && [get_property $pin lib_pin_name] eq "D"} {
        set instance [get_cells -of_objects $pin]
        dict set port_registers [get_full_name $instance] $instance
    }
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
    if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
        set instance [get_cells -of_objects $pin]
        dict set port_registers [get_full_name $instance] $instance
    }
}

set clk_pins {}
foreach instance [dict values $port_registers] {
    set pin [clock_pin $instance]
    if {[get_name [get_property $pin clocks]] eq "clk"} {
        lappend clk_pins $pin
    }
}
if {[llength $clk_pins] == 0} {
    error "no clk port registers found"
}
