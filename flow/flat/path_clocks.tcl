# Clock arrivals and skew of timed paths, for the flat path report and the clock analysis

set ::reference_pins {}

# Scan input of the scan flops, as the chain stitching connects it
set ::scan_input_pin SI

# Register clock pin that a clock's port budgets count from, as the constraints chose it
proc reference_pin {clock} {
    if {![dict exists $::reference_pins $clock]} {
        set options [at_mean_arrival $clock]
        if {![dict exists $options -reference_pin]} {
            utl::error FLW 241 "path clocks: the port budgets of $clock have no reference pin"
        }
        dict set ::reference_pins $clock [dict get $options -reference_pin]
    }
    return [dict get $::reference_pins $clock]
}

# Early and late arrival of the rising clock edge at a clock pin, in ps
proc clock_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6 || abs($early) > 1e6} {
        utl::error FLW 242 "path clocks: no clock reaches [get_full_name $pin]"
    }
    return [list $early $late]
}

# One path end as a dictionary, times in ps
# Launch is the clock arrival at the pin that starts the path, or at the reference pin of a port's
# budget. Capture is the arrival at the capturing clock pin. A setup check takes the late launch and
# the early capture, a hold check the reverse. The timer gives back the pessimism of the clock path
# that both share, as a credit that moves the capture later for setup and earlier for hold. Skew is
# capture less launch with that credit, so a positive skew helps setup and costs hold. A max delay
# bound in these constraints ignores the clock latency, and its arrivals are left out.
proc path_record {end} {
    set side [$end min_max]
    set start [$end startpoint]
    set finish [$end endpoint]
    set record [dict create slack [sta::time_sta_ui [$end slack]] role [$end check_role] \
        start [get_full_name $start] end [get_full_name $finish] hold_cells {} \
        scan [expr {[get_property $finish name] eq $::scan_input_pin}]]

    # Data path pins, from the endpoint back towards the clock source
    set pins [[$end path] pins]
    set at [lsearch -exact $pins $start]
    if {$at < 0} {
        utl::error FLW 243 "path clocks: the path to [get_full_name $finish] does not pass its startpoint"
    }
    # The repair names its hold buffers hold*.
    foreach pin [lrange $pins 0 $at] {
        if {[get_property $pin direction] eq "output" && [string match hold* [get_name [$pin instance]]]} {
            dict lappend record hold_cells [get_full_name [$pin instance]]
        }
    }
    dict set record hold_buffers [llength [dict get $record hold_cells]]

    if {[$end is_path_delay]} {
        return [dict merge $record {launch - capture - crpr - skew - nominal -}]
    }

    if {[get_property $start is_port]} {
        set launch_pin [reference_pin [get_name [$end source_clk]]]
    } else {
        set launch_pin [lindex $pins [expr {$at + 1}]]
        if {$launch_pin eq "" || ![sta::is_clock $launch_pin]} {
            utl::error FLW 244 "path clocks: no clock pin launches [get_full_name $start]"
        }
    }
    lassign [clock_arrival $launch_pin] early late
    set launch [expr {$side eq "max" ? $late : $early}]
    set capture [sta::time_sta_ui [$end target_clk_delay]]
    set credit [sta::time_sta_ui [$end check_crpr]]
    set skew [expr {$capture + $credit - $launch}]

    # Both clock pins also by the midpoint of their early and late arrivals, as the clock reports give
    # them, and the nominal skew between those midpoints, which leaves the derates out
    lassign [clock_arrival [[$end target_clk_path] pin]] capture_early capture_late
    set launch_middle [expr {($early + $late) / 2.0}]
    set capture_middle [expr {($capture_early + $capture_late) / 2.0}]
    return [dict merge $record [dict create launch $launch capture $capture crpr [expr {abs($credit)}] skew $skew \
        launch_pin [get_full_name $launch_pin] launch_middle $launch_middle capture_middle $capture_middle \
        nominal [expr {$capture_middle - $launch_middle}]]]
}

# Worst path ends from one set to another, one for each endpoint, worst first
proc path_ends {from to side {count 1}} {
    if {![llength $from] || ![llength $to]} {
        return {}
    }
    return [find_timing_paths -from $from -to $to -path_delay $side -group_path_count $count \
        -endpoint_path_count 1 -sort_by_slack]
}

# Clocked cells by scope: the top, or the partition instance that holds them
# Registers and SRAMs come from the timer's register list, and clock gates, whose enable is checked
# against the clock, are added to them unless only registers are asked for.
proc clocked_cells {partitions {kinds {registers gates}}} {
    set scopes [dict create top {}]
    foreach partition $partitions {
        dict set scopes $partition {}
    }
    set cells [all_registers -cells]
    if {"gates" in $kinds} {
        foreach cell [get_cells -hierarchical *] {
            if {[get_property $cell is_clock_gate]} {
                lappend cells $cell
            }
        }
    }
    foreach cell $cells {
        set name [get_full_name $cell]
        set owner [lindex [split $name /] 0]
        if {$owner eq $name || ![dict exists $scopes $owner]} {
            set owner top
        }
        dict lappend scopes $owner $cell
    }
    return $scopes
}
