# Worst setup and hold slack at every port but the clocks, one line a port, into PORT_SLACK

# The output budgets count from a register's clock arrival, which shares the top's tree with the
# launching register, and the flat run credits that common stretch. Neither the view nor the chip
# shares it, so both sides are timed without that credit.
set ::sta_crpr_enabled 0

set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}

set lines {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set figures {}
    foreach {check side} {setup max hold min} {
        set slacks {}
        foreach end [find_timing_paths $way $port -path_delay $side -group_path_count 1] {
            lappend slacks [get_property $end slack]
        }
        lappend figures $check [expr {[llength $slacks] ? [format %.2f [tcl::mathfunc::min {*}$slacks]] : "none"}]
    }
    lappend lines "port $name [get_property $port direction] $figures"
}
if {![llength $lines]} {
    utl::error FLW 311 "port slack: no ports"
}

set channel [open $::env(PORT_SLACK) w]
puts $channel [join [lsort $lines] \n]
close $channel
puts "port slack: [llength $lines] ports"
