# Worst path of each class across the hierarchy at one mode and corner, with its clock arrivals
# Setup is taken at the slow corner and hold at the fast one.

set here [file dirname [file normalize [info script]]]
source $here/flat_load.tcl
source $here/path_clocks.tcl

set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
switch $corner {
    slow { set side max; set check setup }
    fast { set side min; set check hold }
    default { utl::error FLW 251 "flat paths: corner $corner is neither slow nor fast" }
}

# Path classes by where they start and end
# Ports belong to the top. Top paths that pass through a partition's pins, such as the reset that
# forces a partition's credit output low, are shown again as a class of their own. Partition to
# partition takes each instance against all the others.
set scopes [clocked_cells $::partitions]
set top_from [concat [dict get $scopes top] [all_inputs -no_clocks]]
set top_to [concat [dict get $scopes top] [all_outputs]]
set partition_cells [concat {*}[lmap partition $::partitions {dict get $scopes $partition}]]

set partition_inputs {}
foreach partition $::partitions {
    lappend partition_inputs {*}[get_pins $partition/* -filter "direction == input"]
}

proc worst_end {ends} {
    return [lindex [lsort -command {apply {{a b} {
        expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack] ? 1 : 0}}}} $ends] 0]
}

set found {}
dict set found top [lindex [path_ends $top_from $top_to $side] 0]
dict set found {top through a partition} [lindex [find_timing_paths -from $top_from -through $partition_inputs \
    -to $top_to -path_delay $side -group_path_count 1 -sort_by_slack] 0]
dict set found {top to partition} [lindex [path_ends $top_from $partition_cells $side] 0]
dict set found {partition to top} [lindex [path_ends $partition_cells $top_to $side] 0]

set crossing {}
foreach partition $::partitions {
    set others [concat {*}[lmap other $::partitions {
        expr {$other eq $partition ? [continue] : [dict get $scopes $other]}
    }]]
    lappend crossing {*}[lrange [path_ends [dict get $scopes $partition] $others $side] 0 0]
}
dict set found {partition to partition} [expr {[llength $crossing] ? [worst_end $crossing] : ""}]

foreach partition $::partitions {
    set cells [dict get $scopes $partition]
    dict set found $partition [lindex [path_ends $cells $cells $side] 0]
}

# Each path in full, with both clock paths expanded
puts "\nFlat paths, mode $mode, $corner corner, $check"
puts "Partitions: $::partitions"
set summary [list [list partitions $::partitions]]
dict for {name end} $found {
    puts "\n=== $name, worst $check path"
    if {$end eq ""} {
        puts "No path."
        lappend summary [list class $name mode $mode corner $corner check $check path none]
        continue
    }
    set record [path_record $end]
    lappend summary [dict merge [dict create class $name mode $mode corner $corner check $check path found] \
        [dict remove $record hold_cells]]

    set start [$end startpoint]
    if {[get_property $start is_port]} {
        set from [get_ports [get_full_name $start]]
    } elseif {[dict exists $record launch_pin]} {
        set from [get_pins [dict get $record launch_pin]]
    } else {
        set from [$start instance]
    }
    set to [$end endpoint]

    # The printed path must be the one found
    set through {}
    if {$name eq "top through a partition"} {
        set through [list -through $partition_inputs]
    }
    set again [lindex [find_timing_paths -from $from {*}$through -to $to -path_delay $side -group_path_count 1 \
        -sort_by_slack] 0]
    if {$again eq "" || abs([sta::time_sta_ui [$again slack]] - [dict get $record slack]) > 0.01} {
        utl::error FLW 252 "flat paths: the $name path from [dict get $record start] does not repeat"
    }
    report_checks -from $from {*}$through -to $to -path_delay $side -format full_clock_expanded \
        -fields {slew capacitance input_pin} -digits 1
    if {[dict get $record launch] eq "-"} {
        puts "Launch and capture: a max delay bound, which ignores the clock latency."
    } else {
        puts [format "Launch %.1f ps at %s, capture %.1f ps, CRPR %.1f ps, skew %+.1f ps" \
            [dict get $record launch] [dict get $record launch_pin] [dict get $record capture] \
            [dict get $record crpr] [dict get $record skew]]
    }
}

# Summary last, so that a session cut short leaves none
set channel [open $::env(FLAT_PATHS_SUMMARY) w]
puts $channel [join $summary \n]
close $channel
