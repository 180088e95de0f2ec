# Bank partition constraints, one set for all eight instances (times in ps, loads in fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# core_clk
if {$mode eq "shift"} {
    set core_period 10000.0
} else {
    set core_period 833.3
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Clock latency budget
# The bank's tree from the core_clk pin to the mean of its flops and SRAM clock pins, in ps at the
# slow and fast corners. The bank's tree is built to it and the top balances its own flops to each
# partition's clock pin plus this figure. Until the tree is built, the slow figure stands in as ideal
# latency for early and late arrivals alike, since -min and -max would be taken as on-chip variation.
set clock_latency_budget_slow 140
set clock_latency_budget_fast 83
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency $clock_latency_budget_slow [get_clocks core_clk]
}

# Scan enable
if {$mode eq "shift"} {
    # Shift mode holds the scan enable high, so the chains are timed at the shift clock.
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Functional operation holds the scan enable low, so its tree is not a one-cycle path.
    set_case_analysis 0 [get_ports scan_en]
}

# Port environment
# Timing views are written with PORT_DRIVER set empty, because a driving cell in a view's
# arcs would be counted again by the top's own drivers.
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

# Port budgets
# Every port is registered on both sides of the boundary. The top keeps 400 ps of each cycle
# for its hop between the spine register and the partition pin, counted from the mean clock arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget 400

set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [all_outputs]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# Reset feed-through
# core_rst_n forces upd_credit low the moment it asserts, and that assertion is asynchronous. Its
# release can't move upd_credit, because the credit register is still held by the registered reset,
# so we bound the assertion to 100 ps inside the bank on top of the two port budgets. Once the tree is
# built, the input budget starts at the reference register's late clock arrival, which
# -ignore_clock_latency keeps on the input side alone, so the bound grows by that arrival.
set reference_arrival 0.0
if {[dict exists $outside -reference_pin]} {
    set reference_arrival [get_property [dict get $outside -reference_pin] arrival_max_rise]
}
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports upd_credit] \
    [expr {2 * $budget + 100 + $reference_arrival}]
# An asynchronous assertion has no hold relation to the clock that captures upd_credit.
set_false_path -hold -from [get_ports core_rst_n] -to [get_ports upd_credit]
