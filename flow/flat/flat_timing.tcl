# Flat timing of both levels at one corner and one mode, with each level's extracted parasitics

# Libraries and netlists
# The bank's netlist defines louver_bank, so the top's eight instances link to it as a module and
# not to the abstract.
foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}
foreach library $::env(CORNER_LIBS) {
    read_liberty $library
}
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier louver_src

# Linking copies the module once for each instance after the first, as louver_bank_INSTANCE.
set partitions {}
foreach instance [[ord::get_db_block] getModInsts] {
    if {[string match louver_bank* [[$instance getMaster] getName]]} {
        lappend partitions [$instance getHierarchicalName]
    }
}
set partitions [lsort $partitions]
if {[llength $partitions] != 8} {
    utl::error FLW 201 "flat timing: [llength $partitions] louver_bank instances, not eight"
}

# Parasitics, the bank's once for each instance found
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
    read_spef -path $partition $::env(BANK_SPEF)
}

# Every driver with a load must have its wires. Those left out are the unused SRAM outputs and
# adder carries, whose nets end at the driver.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set listed 0
foreach line [split $annotation \n] {
    set line [string trim $line]
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
        incr listed
        continue
    }
    if {$line eq ""} {
        continue
    }
    set pin [get_pins -quiet $line]
    if {![llength $pin]} {
        utl::error FLW 202 "flat timing: unparsed line in the annotation report: $line"
    }
    if {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1} {
        lappend missing $line
    }
}
if {$listed != 2} {
    utl::error FLW 203 "flat timing: the annotation report has no driver counts"
}
if {[llength $missing]} {
    utl::error FLW 204 "flat timing: [llength $missing] driven nets without parasitics, such as [lrange $missing 0 4]"
}

# Constraints
# The SDC's port budgets read the clock arrivals, so the tree counts as built.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        utl::error FLW 205 "flat timing: [get_name $clock] is not propagated"
    }
}

set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set summary {}

# Slack at both checks
# Setup is judged at the slow corner and hold at the fast one. The other check is printed alone.
foreach {check side} {setup max hold min} {
    set wns [worst_slack -$side]
    set tns [total_negative_slack -$side]
    if {![string is double -strict $wns] || ![string is double -strict $tns]} {
        utl::error FLW 206 "flat timing: no $check slack"
    }
    set judged [expr {($check eq "setup" && $corner eq "slow") || ($check eq "hold" && $corner eq "fast")}]
    lappend summary [format "%s %s %s wns %.2f tns %.2f %s" $mode $corner $check $wns $tns \
        [expr {$judged ? "judged" : "shown"}]]
}

# Paths across the partition boundary
# A class is set by the scopes that launch and capture its paths, the top (ports included) or the
# partition. A path launched and captured in the top that runs through a partition, such as the
# reset that forces the partition's credit output low, is a class of its own.
source [file join [file dirname [file normalize [info script]]] path_clocks.tcl]
set scopes [clocked_cells $partitions]
set top_from [concat [dict get $scopes top] [all_inputs -no_clocks]]
set top_to [concat [dict get $scopes top] [all_outputs]]

proc scope_of {pin partitions} {
    if {[get_property $pin is_port]} {
        return top
    }
    set owner [lindex [split [get_full_name $pin] /] 0]
    return [expr {$owner in $partitions ? $owner : "top"}]
}

set boundary {}
foreach partition $partitions {
    set cells [dict get $scopes $partition]
    set outputs [get_pins $partition/* -filter "direction == output"]
    set classes [list \
        in "top to $partition" top $partition $top_from {} $cells \
        out "$partition to top" $partition top $cells {} $top_to \
        through "top through $partition" top top $top_from [list -through $outputs] $top_to]
    foreach {check side} {setup max hold min} {
        foreach {kind class launch capture from through to} $classes {
            set end [lindex [find_timing_paths -from $from {*}$through -to $to -path_delay $side \
                -group_path_count 1 -sort_by_slack] 0]
            if {$end eq ""} {
                if {$kind ne "through"} {
                    utl::error FLW 207 "flat timing: no $check path $class"
                }
                lappend summary [format "%s %s boundary %s %s none" $mode $corner $class $check]
                continue
            }
            set start [$end startpoint]
            set finish [$end endpoint]
            if {[scope_of $start $partitions] ne $launch || [scope_of $finish $partitions] ne $capture} {
                utl::error FLW 212 "flat timing: the $check path $class runs from [get_full_name $start] to\
                    [get_full_name $finish]"
            }
            set slack [sta::time_sta_ui [$end slack]]
            lappend summary [format "%s %s boundary %s %s %.2f %s -> %s" $mode $corner $class $check $slack \
                [get_full_name $start] [get_full_name $finish]]
            dict lappend boundary $check,$kind [list $slack $start $through $finish]
        }
    }
}

puts "\nFlat timing, mode $mode, $corner corner\n"
foreach line $summary {
    puts $line
}

# Worst paths
set judged_side [expr {$corner eq "slow" ? "max" : "min"}]
puts "\nWorst endpoints"
report_checks -path_delay $judged_side -group_path_count 20 -endpoint_path_count 1 -format end
puts "\nWorst paths"
report_checks -path_delay $judged_side -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew capacitance input_pin} -digits 1
foreach {kind title} {in "top to a partition" out "a partition to the top" through "the top through a partition"} {
    set check [expr {$judged_side eq "max" ? "setup" : "hold"}]
    if {![dict exists $boundary $check,$kind]} {
        continue
    }
    lassign [lindex [lsort -real -index 0 [dict get $boundary $check,$kind]] 0] slack start through finish
    puts "\nWorst $check path from $title"
    if {[get_property $start is_port]} {
        set from [get_ports [get_full_name $start]]
    } else {
        set from [$start instance]
    }
    report_checks -path_delay $judged_side -from $from {*}$through -to $finish \
        -fields {slew capacitance input_pin} -digits 1
}

# Clock arrivals for the budget table
# Early and late arrivals carry the derates, so every arrival here is the midpoint of the two, as in
# the levels' own clock reports, and the earliest, mean, latest and skew of a group are all taken
# over those midpoints. A partition's clock pin is timed at the inputs just inside it, because a
# hierarchical pin has no arrival of its own beyond its driver's.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} {
        utl::error FLW 208 "flat timing: no clock reaches [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc spread {middles} {
    set least [tcl::mathfunc::min {*}$middles]
    set most [tcl::mathfunc::max {*}$middles]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    return [format "min %.2f mean %.2f max %.2f skew %.2f" $least $mean $most [expr {$most - $least}]]
}

if {[info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS) ne ""} {
    set sinks {}
    foreach register [all_registers -clock core_clk -cells] {
        if {1 in [lmap out [get_pins -of_objects $register -filter "direction == output"] {sta::is_clock $out}]} {
            continue
        }
        set owner [lindex [split [get_full_name $register] /] 0]
        if {$owner ni $partitions} {
            set owner top
        }
        foreach pin [get_pins -of_objects $register -filter "direction == input"] {
            if {[sta::is_clock $pin]} {
                dict lappend sinks $owner [arrival $pin]
            }
        }
    }

    set lines {}
    foreach partition $partitions {
        set root [get_pins -of_objects [get_nets $partition/core_clk] -filter "direction == input && is_hierarchical == 0"]
        if {![llength $root]} {
            utl::error FLW 209 "flat timing: nothing behind the clock pin of $partition"
        }
        if {![dict exists $sinks $partition]} {
            utl::error FLW 210 "flat timing: no clock sinks in $partition"
        }
        set middles [dict get $sinks $partition]
        lappend lines [format "partition %s pin %s sinks %d %s" $partition [spread [lmap pin $root {arrival $pin}]] \
            [llength $middles] [spread $middles]]
    }
    if {![dict exists $sinks top]} {
        utl::error FLW 211 "flat timing: no clock sinks at the top"
    }
    foreach {group middles} [list top [dict get $sinks top] \
            partitions [concat {*}[lmap partition $partitions {dict get $sinks $partition}]] \
            all [concat {*}[dict values $sinks]]] {
        lappend lines [format "%s sinks %d %s" $group [llength $middles] [spread $middles]]
    }

    set channel [open $::env(FLAT_CLOCKS) w]
    puts $channel [join $lines \n]
    close $channel
    puts "\nClock arrivals"
    puts [join $lines \n]
}

# Summary last, so that a run cut short leaves none
set channel [open $::env(FLAT_SUMMARY) w]
puts $channel [join $summary \n]
close $channel
