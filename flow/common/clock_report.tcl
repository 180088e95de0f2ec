# Clock tree of a saved stage at one corner: insertion delay and clock-pin slew at the flops and at the
# SRAM clock pins, the skew over both, and the worst setup and hold slack

foreach library $::env(CORNER_LIBS) {
    read_liberty $library
}
read_db $::env(STAGE_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
proc parasitics {} {
    if {[info exists ::env(STAGE_EXTRACT)] && $::env(STAGE_EXTRACT)} {
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
        # The timer sees the extraction only once it is read back as SPEF.
        write_spef $::env(STAGE_DB).[pid].spef
        read_spef $::env(STAGE_DB).[pid].spef
        file delete $::env(STAGE_DB).[pid].spef
    } else {
        estimate_parasitics -placement
    }
}

# The SDC reads the clock arrivals, so the wires come before it and again after its loads.
set ::clock_tree_built 1
parasitics
read_sdc $::env(DESIGN_SDC)
parasitics
set setup [worst_slack -max]

# Sinks by kind; clock gates are no sinks
# Early and late arrivals carry the derates, so the skew below takes the midpoint of the two.
set sinks {flops {} srams {}}
foreach register [all_registers -cells] {
    if {1 in [lmap out [get_pins -of_objects $register -filter "direction == output"] {sta::is_clock $out}]} {
        continue
    }
    set kind [expr {[get_property $register is_memory] ? "srams" : "flops"}]
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
        if {![sta::is_clock $pin]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $late] || abs($late) > 1e6} {
            utl::error FLW 151 "clock report: no clock reaches [get_full_name $pin]"
        }
        dict lappend sinks $kind [list $early $late [get_property $pin slew_max] [get_full_name $pin]]
    }
}

set middles {}
foreach kind {flops srams} {
    set entries [dict get $sinks $kind]
    if {![llength $entries]} {
        utl::error FLW 152 "clock report: no $kind among the clock sinks"
    }
    set early [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 0}]]
    set late [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
    set middle [lmap entry $entries {expr {([lindex $entry 0] + [lindex $entry 1]) / 2}}]
    set mean($kind) [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
    set slowest [lindex [lsort -real -index 1 $entries] end 3]
    set slew [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 2}]]
    puts [format "insertion %-6s %4d sinks, early %.1f, late %.1f ps (%s), mean %.1f ps" $kind \
        [llength $entries] $early $late $slowest $mean($kind)]
    puts [format "slew %-6s %.1f ps" $kind $slew]
    lappend middles {*}$middle
}
puts [format "sram offset %+.1f ps from the flops' mean" [expr {$mean(srams) - $mean(flops)}]]
puts [format "skew %.1f ps" [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]]
puts "worst setup $setup"
puts "tns [total_negative_slack -max]"
puts "worst hold [worst_slack -min]"
