# Port slacks of both levels linked flat at one corner, and the clock arrivals at the registers that
# the port budgets count from

source [file join [file dirname [info script]] .. flat flat_load.tcl]

# A budget against a register reads that register's late clock arrival where it launches (input
# setup, output hold) and its early one where it captures (input hold, output setup).
set lines {}
foreach name $::env(REFERENCE_PINS) {
    set pin [get_pins $name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
        utl::error FLW 321 "flat ports: no clock arrival at $name"
    }
    lappend lines [format "reference %s late %.3f early %.3f" $name $late $early]
}

# The harness times the view from its clock pins, which stand where the flat run's clock ports do,
# so each budget there counts from the clock port's own arrival and slew. The port's arrival behind
# its driving cell shows only in a path's clock, so it is read from the worst path that the clock
# captures: the early arrival from a setup path and the late one from a hold path.
proc port_arrival {clock side} {
    with_output_to_variable report {report_checks -to $clock -path_delay $side -format full_clock_expanded}
    set name [get_full_name [get_property $clock sources]]
    set pattern [format {^\s*(\S+)\s+\S+ \^ %s \(in\)$} $name]
    set found [regexp -all -inline -line $pattern $report]
    if {![llength $found] || ![string is double -strict [lindex $found end]]} {
        utl::error FLW 322 "flat ports: no arrival at the clock port $name in a $side path"
    }
    return [lindex $found end]
}

foreach clock [all_clocks] {
    set port [get_property $clock sources]
    set values [list [port_arrival $clock min] [port_arrival $clock max]]
    foreach property {slew_max_rise slew_min_rise} {
        set value [get_property $port $property]
        if {![string is double -strict $value]} {
            utl::error FLW 323 "flat ports: no $property at [get_full_name $port]"
        }
        lappend values $value
    }
    lappend lines [format "clock %s late %.3f early %.3f slew_late %.3f slew_early %.3f" [get_name $clock] {*}$values]
}
set channel [open $::env(REFERENCE_ARRIVALS) w]
puts $channel [join $lines \n]
close $channel

source [file join [file dirname [info script]] port_slack.tcl]
