# Clock arrivals, skew and slack of the apply loop and the bin read that feeds it, at one corner, in the
# routed partition alone or in every instance of the flat run, and across the partition boundaries

set here [file dirname [file normalize [info script]]]
set scope $::env(ANALYSIS_SCOPE)
set corner $::env(FLAT_CORNER)

# Design and parasitics
if {$scope eq "flat"} {
    source $here/flat_load.tcl
    set contexts $::partitions
} elseif {$scope eq "partition"} {
    foreach library $::env(CORNER_LIBS) {
        read_liberty $library
    }
    read_db $::env(STAGE_DB)
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

    # The timer sees the extraction only once it is read back as SPEF, and the SDC reads the clock
    # arrivals, so the wires are read before it and again after its loads.
    write_spef $::env(ANALYSIS_SPEF)
    read_spef $::env(ANALYSIS_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(DESIGN_SDC)
    read_spef $::env(ANALYSIS_SPEF)
    file delete $::env(ANALYSIS_SPEF)
    set ::partitions {}
    set contexts [list ""]
} else {
    utl::error FLW 261 "clock analysis: scope $scope is neither flat nor partition"
}
source $here/path_clocks.tcl

# Register groups of the loop, by RTL name inside the partition
# SRAMs are found by their master.
set groups {
    {bin read control} {^u_bins\.(drain_pending|drain_index|drain_count|fill_set|drain_valid|read_source)\M}
    {A2 bin entry} {^u_apply\.a2_}
    {A3 destination read} {^u_apply\.a3_}
    {A4 select and compare} {^u_apply\.a4_}
    {A5 result} {^u_apply\.a5_}
    {A5 FP32 clock gate} {^u_apply\.u_fp_add\.u_stage_gate\.}
    {A5 FP32 stage} {^u_apply\.u_fp_add\.}
    {A5b result} {^u_apply\.a5b_}
    {A6 write} {^u_apply\.write_}
    {write history} {^u_apply\.history_}
}
set srams [list {bin SRAM} $::env(BIN_SRAM) {destination SRAM} $::env(DEST_SRAM)]
set stages [concat [dict keys $groups] [dict keys $srams]]

# Segments of the loop, from groups to groups
set forwarders {{A5 result} {A5b result} {A6 write} {write history}}
set segments [list \
    {A1 bin read issue} [list {{bin read control} {A4 select and compare}} {{bin SRAM}}] \
    {A2 bin entry} [list {{bin SRAM} {bin read control}} {{A2 bin entry}}] \
    {A3 destination read issue} [list {{A2 bin entry} {A4 select and compare}} {{destination SRAM}}] \
    {A4 word select} [list {{destination SRAM}} {{A4 select and compare}}] \
    {A4 forward compare} [list [concat {{A3 destination read} {A4 select and compare}} $forwarders] \
        {{A4 select and compare}}] \
    {A5 forward mux and operation} [list [concat {{A4 select and compare}} $forwarders] {{A5 result}}] \
    {A5 FP32 add, first half} [list [concat {{A4 select and compare}} $forwarders] \
        {{A5 FP32 stage} {A5 FP32 clock gate}}] \
    {A5b FP32 add, second half} [list {{A5 FP32 stage} {A5 result}} {{A5b result}}] \
    {A6 write and history} [list {{A5b result} {A6 write} {write history}} {{A6 write} {write history}}] \
    {A6 masked write} [list {{A6 write}} {{destination SRAM}}]]

set scopes [clocked_cells $::partitions]
set register_scopes [clocked_cells $::partitions registers]
set summary [list [list kind session scope $scope corner $corner contexts $contexts]]
set sinks_file [open $::env(CLOCK_SINKS) w]

proc middle {pin} {
    lassign [clock_arrival $pin] early late
    return [expr {($early + $late) / 2.0}]
}

proc clock_pins {cell} {
    return [lmap pin [get_pins -of_objects $cell -filter "direction == input"] {
        expr {[sta::is_clock $pin] ? $pin : [continue]}
    }]
}

# Statistics of a list of path records: the worst one, the range of skew over all of them, and the
# hold buffers that they pass
proc path_summary {records} {
    if {![llength $records]} {
        return {paths none}
    }
    set worst [lindex [lsort -real -index 1 [lmap record $records {list $record [dict get $record slack]}]] 0 0]
    set summary [dict merge {paths found} [dict create endpoints [llength $records]] [dict remove $worst hold_cells]]
    foreach key {skew nominal} {
        set values [lmap record $records {
            expr {[dict get $record $key] eq "-" ? [continue] : [dict get $record $key]}
        }]
        dict set summary ${key}_min [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "-"}]
        dict set summary ${key}_max [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : "-"}]
    }
    dict set summary hold_buffers_all [llength [lsort -unique [concat {*}[lmap record $records {
        dict get $record hold_cells
    }]]]]
    return $summary
}

# Records of paths into scan inputs, or of the others
proc scan_records {records scan} {
    return [lmap record $records {expr {[dict get $record scan] == $scan ? $record : [continue]}}]
}

foreach context $contexts {
    set prefix [expr {$context eq "" ? "" : "$context/"}]
    set owner [expr {$context eq "" ? "top" : $context}]
    set label [expr {$context eq "" ? "alone" : $context}]

    # Cells of each group
    set members [dict create]
    foreach stage $stages {
        dict set members $stage {}
    }
    foreach cell [dict get $scopes $owner] {
        set name [string range [get_full_name $cell] [string length $prefix] end]
        set master [get_property $cell ref_name]
        dict for {group master_name} $srams {
            if {$master eq $master_name} {
                dict lappend members $group $cell
            }
        }
        dict for {group pattern} $groups {
            if {[regexp $pattern $name]} {
                dict lappend members $group $cell
                break
            }
        }
    }
    dict for {stage cells} $members {
        if {![llength $cells]} {
            utl::error FLW 262 "clock analysis: no cells of $stage in $label"
        }
    }

    # Clock arrivals: each SRAM clock pin, and each register group as a whole
    foreach stage $stages {
        set middles {}
        set earliest {}
        set latest {}
        foreach cell [dict get $members $stage] {
            foreach pin [clock_pins $cell] {
                lassign [clock_arrival $pin] early late
                set name [string range [get_full_name $pin] [string length $prefix] end]
                puts $sinks_file [format "%-16s %-24s %-60s %8.2f %8.2f" $label [string map {" " _} $stage] $name $early $late]
                if {[dict exists $srams $stage]} {
                    lappend summary [list kind sram context $label group $stage pin $name early $early late $late]
                }
                lappend middles [expr {($early + $late) / 2.0}]
                lappend earliest $early
                lappend latest $late
            }
        }
        lappend summary [list kind sinks context $label group $stage pins [llength $middles] \
            min [tcl::mathfunc::min {*}$middles] mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] \
            max [tcl::mathfunc::max {*}$middles] early [tcl::mathfunc::min {*}$earliest] \
            late [tcl::mathfunc::max {*}$latest]]
    }

    # Paths of each segment, the worst one for each endpoint
    dict for {segment ends} $segments {
        lassign $ends from_groups to_groups
        set from [concat {*}[lmap group $from_groups {dict get $members $group}]]
        set to [concat {*}[lmap group $to_groups {dict get $members $group}]]
        foreach {check side} {setup max hold min} {
            set records [lmap end [path_ends $from $to $side 100000] {path_record $end}]
            lappend summary [dict merge [dict create kind segment context $label segment $segment check $check \
                scan_endpoints [llength [scan_records $records 1]]] [path_summary [scan_records $records 0]]]
        }
    }
}

# Across the partition boundaries, in the flat run
if {$scope eq "flat"} {
    set top_from [concat [dict get $scopes top] [all_inputs -no_clocks]]
    set top_to [concat [dict get $scopes top] [all_outputs]]

    # The top's own core_clk sinks
    set middles {}
    foreach cell [all_registers -clock core_clk -cells] {
        if {[lindex [split [get_full_name $cell] /] 0] ni $::partitions} {
            lappend middles {*}[lmap pin [clock_pins $cell] {middle $pin}]
        }
    }
    lappend summary [list kind top_sinks pins [llength $middles] min [tcl::mathfunc::min {*}$middles] \
        mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] max [tcl::mathfunc::max {*}$middles]]

    foreach partition $::partitions {
        set cells [dict get $scopes $partition]

        # Partition clock pin, timed and its slew taken at the inputs just inside it, and the sinks behind it
        set inside [get_pins -of_objects [get_nets $partition/core_clk] -filter "direction == input && is_hierarchical == 0"]
        if {![llength $inside]} {
            utl::error FLW 263 "clock analysis: nothing behind the clock pin of $partition"
        }
        set pin_middles [lmap pin $inside {middle $pin}]
        set sink_middles {}
        foreach cell [dict get $register_scopes $partition] {
            foreach pin [clock_pins $cell] {
                lappend sink_middles [middle $pin]
            }
        }
        lappend summary [list kind partition_clock context $partition \
            pin [expr {[tcl::mathop::+ {*}$pin_middles] / [llength $pin_middles]}] \
            slew [tcl::mathfunc::max {*}[lmap pin $inside {get_property $pin slew_max}]] sinks [llength $sink_middles] \
            mean [expr {[tcl::mathop::+ {*}$sink_middles] / [llength $sink_middles]}]]

        # Paths into, out of and between partitions, with the arrivals at their registers
        set others [concat {*}[lmap other $::partitions {
            expr {$other eq $partition ? [continue] : [dict get $scopes $other]}
        }]]
        foreach {direction from to} [list into $top_from $cells out $cells $top_to across $cells $others] {
            foreach {check side} {setup max hold min} {
                set all [lmap end [path_ends $from $to $side 100000] {path_record $end}]
                foreach {paths scan} {functional 0 scan 1} {
                    set records [scan_records $all $scan]
                    set launches [lmap record $records {
                        expr {[dict exists $record launch_middle] ? [dict get $record launch_middle] : [continue]}
                    }]
                    set captures [lmap record $records {
                        expr {[dict exists $record capture_middle] ? [dict get $record capture_middle] : [continue]}
                    }]
                    set line [dict merge [dict create kind boundary context $partition direction $direction \
                        check $check paths_of $paths] [path_summary $records]]
                    foreach {key values} [list launch_mean $launches capture_mean $captures] {
                        dict set line $key [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : "-"}]
                    }
                    set hold_cells [lsort -unique [concat {*}[lmap record $records {dict get $record hold_cells}]]]
                    dict set line hold_buffers_inside [llength [lsearch -all -inline -glob $hold_cells $partition/*]]
                    lappend summary $line
                }
            }
        }
    }
}
close $sinks_file

# Summary last, so that a session cut short leaves none
set channel [open $::env(CLOCK_SUMMARY) w]
puts $channel [join $summary \n]
close $channel
puts "clock analysis: [llength $summary] summary lines for $scope at the $corner corner"
