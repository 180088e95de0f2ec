# Timing view of louver_src at one corner, from both levels linked flat

source [file join [file dirname [info script]] .. flat flat_load.tcl]

# The writer follows arrivals and takes no path exception into account. The constraints take the
# release of the core reset synchronizer out of setup at the handshake outputs, so its clock to
# output arc is cut here. Otherwise it would stand as the late arc of ig_credit, ld_in_ready and
# ld_out_valid, about 150 ps later than any path that the constraints time there. Only
# the arcs to its outputs are cut, since its recovery check is one of core_rst_n's.
set release [get_cells $::env(RELEASE_CELLS)]
if {![llength $release]} {
    utl::error FLW 301 "top model: no cell matches $::env(RELEASE_CELLS)"
}
foreach output [get_pins -of_objects $release -filter "direction == output"] {
    set_disable_timing -from CLK -to [lindex [split [get_full_name $output] /] end] $release
}

set library [file rootname [file tail $::env(VIEW_LIB)]]
write_timing_model -library_name $library -cell_name louver_src $::env(VIEW_LIB)

# Both resets end at asynchronous clear pins, so their checks go out as recovery and removal.
set channel [open $::env(VIEW_LIB)]
set lines [split [read $channel] \n]
close $channel
set pin ""
set changed 0
set output {}
foreach line $lines {
    regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin
    if {$pin in $::env(RESET_PORTS)} {
        if {[regsub {timing_type : setup_rising;} $line {timing_type : recovery_rising;} line]
                || [regsub {timing_type : hold_rising;} $line {timing_type : removal_rising;} line]} {
            incr changed
        }
    }
    lappend output $line
}
if {$changed == 0} {
    utl::error FLW 302 "top model: no check on $::env(RESET_PORTS) in the written view"
}
set channel [open $::env(VIEW_LIB) w]
puts -nonewline $channel [join $output \n]
close $channel
puts "top model: $library, $changed reset checks written as recovery or removal"
