# Louver-SRC top constraints by mode (times in ps, loads in fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Clocks
if {$mode eq "shift"} {
    set core_period 10000.0
    set fabric_period 10000.0
} else {
    set core_period 833.3
    set fabric_period 1666.7
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 50 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# Scan enable
if {$mode eq "shift"} {
    # Shift mode holds the scan enable high, so the chains are timed at the shift clock.
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Functional operation holds the scan enable low, so its tree to every flop and partition is
    # not a one-cycle path.
    set_case_analysis 0 [get_ports scan_en]
}

# Port environment
# Timing views are written with PORT_DRIVER set empty, because a driving cell in a view's
# arcs would be counted again by the level above.
set port_driver BUFx4_ASAP7_75t_R
if {[info exists ::env(PORT_DRIVER)]} {
    set port_driver $::env(PORT_DRIVER)
}
if {$port_driver ne ""} {
    set_driving_cell -lib_cell $port_driver [all_inputs]
}
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so they carry a wider derate at every corner.
foreach memory {fakeram_256x64 fakeregfile_128x64} {
    set cells [get_lib_cells -quiet */$memory]
    if {[llength $cells]} {
        set_timing_derate -early -cell_delay 0.90 $cells
        set_timing_derate -late -cell_delay 1.10 $cells
    }
}

# Port groups
set ingress_in [get_ports {ig_valid[*] ig_eos[*] ig_data[*]}]
set ingress_out [get_ports {ig_credit[*]}]
set load_in [get_ports {ld_in_valid ld_in_data[*] ld_out_ready}]
set load_out [get_ports {ld_in_ready ld_out_valid ld_out_data[*]}]
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set core_chains {}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend core_chains $chain
}
set core_scan_in [get_ports [lmap chain $core_chains {string cat "scan_in\[$chain\]"}]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat "scan_out\[$chain\]"}]]
set fabric_scan_in [get_ports {scan_in[32]}]
set fabric_scan_out [get_ports {scan_out[32]}]
set scan_enable [get_ports scan_en]

# Port budgets, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

if {$mode eq "func"} {
    # Ingress credit links, west edge
    set_input_delay {*}$core_outside -max 460 $ingress_in
    set_input_delay {*}$core_outside -min 0 $ingress_in
    set_output_delay {*}$core_outside -max 420 $ingress_out
    set_output_delay {*}$core_outside -min 0 $ingress_out

    # Load and drain, east edge
    set_input_delay {*}$core_outside -max 330 $load_in
    set_input_delay {*}$core_outside -min 0 $load_in
    set_output_delay {*}$core_outside -max 330 $load_out
    set_output_delay {*}$core_outside -min 0 $load_out

    # AHB-Lite, north edge
    set_input_delay {*}$fabric_outside -max 750 $ahb_in
    set_input_delay {*}$fabric_outside -min 0 $ahb_in
    set_output_delay {*}$fabric_outside -max 750 $ahb_out
    set_output_delay {*}$fabric_outside -min 0 $ahb_out

    # Scan ports, idle in functional mode, at 40% of their domain's period
    set core_scan [expr {0.4 * $core_period}]
    set fabric_scan [expr {0.4 * $fabric_period}]
    set_input_delay {*}$core_outside -max $core_scan $core_scan_in
    set_input_delay {*}$core_outside -min 0 $core_scan_in
    set_output_delay {*}$core_outside -max $core_scan $core_scan_out
    set_output_delay {*}$core_outside -min 0 $core_scan_out
    set_input_delay {*}$fabric_outside -max $fabric_scan $fabric_scan_in
    set_input_delay {*}$fabric_outside -min 0 $fabric_scan_in
    set_output_delay {*}$fabric_outside -max $fabric_scan $fabric_scan_out
    set_output_delay {*}$fabric_outside -min 0 $fabric_scan_out

    # The scan enable reaches both domains, so it is timed against each.
    set_input_delay {*}$core_outside -max $core_scan $scan_enable
    set_input_delay {*}$core_outside -min 0 $scan_enable
    set_input_delay {*}$fabric_outside -max $fabric_scan -add_delay $scan_enable
    set_input_delay {*}$fabric_outside -min 0 -add_delay $scan_enable
} else {
    # Scan shift: every port at 3 ns, in its own domain
    set core_in [concat $ingress_in $load_in $core_scan_in]
    set core_out [concat $ingress_out $load_out $core_scan_out]
    set fabric_in [concat $ahb_in $fabric_scan_in]
    set fabric_out [concat $ahb_out $fabric_scan_out]
    set_input_delay {*}$core_outside -max 3000 $core_in
    set_input_delay {*}$core_outside -min 0 $core_in
    set_output_delay {*}$core_outside -max 3000 $core_out
    set_output_delay {*}$core_outside -min 0 $core_out
    set_input_delay {*}$fabric_outside -max 3000 $fabric_in
    set_input_delay {*}$fabric_outside -min 0 $fabric_in
    set_output_delay {*}$fabric_outside -max 3000 $fabric_out
    set_output_delay {*}$fabric_outside -min 0 $fabric_out
    set_input_delay {*}$core_outside -max 3000 $scan_enable
    set_input_delay {*}$core_outside -min 0 $scan_enable
    set_input_delay {*}$fabric_outside -max 3000 -add_delay $scan_enable
    set_input_delay {*}$fabric_outside -min 0 -add_delay $scan_enable
}

# Asynchronous resets
# Each reset is anchored to its own domain at the pin, and the bounds below then replace the timing
# that this delay would give.
set_input_delay {*}$core_outside -max 0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside -max 0 [get_ports fabric_rst_n]
set_input_delay {*}$fabric_outside -min 0 [get_ports fabric_rst_n]

# core_rst_n asserts at any time, clears the core reset_sync and forces the port handshakes low,
# so we bound that path to one core cycle rather than time it against a clock edge.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
# Removal against an input that has no clock means nothing, since reset_sync releases on its own edge.
set_false_path -hold -from [get_ports core_rst_n]
# fabric_rst_n likewise reaches only the fabric reset_sync, within one fabric cycle.
set_max_delay -ignore_clock_latency -from [get_ports fabric_rst_n] $fabric_period
# Removal against an input that has no clock means nothing, since reset_sync releases on its own edge.
set_false_path -hold -from [get_ports fabric_rst_n]

# Reset release at the handshake outputs
# ig_credit, ld_in_ready and ld_out_valid leave through an AND gate on both core resets: the
# synchronizer's output and the spine reset, two flops behind it. The synchronizer's release is a
# clocked edge that never opens the gate: the spine reset is already low at that edge, or falls at
# that same edge after a reset that the synchronizer holds for two edges only, and it stays low for
# two more edges. The gate's output therefore reads 0 at the next edge whatever the release's own
# delay, as long as the spine reset's path through the gate meets setup, and that path is timed.
# The spine reset's release then opens the gate over registers that take their synchronous reset
# from that same flop, so they read 0 in that cycle. Assertions in ingress_port and ld_port check,
# in every simulation of a reset, that the registers behind a gate read 0 in the cycle it opens,
# and the own test of a one-cycle core reset checks the three outputs at the ports.
set_false_path -setup -from [get_cells {u_core_reset_sync.rst_out_n*}] -to [get_ports {ig_credit[*] ld_in_ready ld_out_valid}]

# Clock domain crossings
# The handshake holds its word until the synchronized request qualifies it two fabric edges later,
# so one core period bounds the request, the word and their skew well inside that.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk] $core_period
# The two clocks have no fixed phase, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The acknowledge and the fabric's held word are read only behind the core's synchronizer, so one
# core period bounds them for the same reason.
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk] $core_period
# The two clocks have no fixed phase, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
