# Top clock tree at one corner: insertion delay to each partition clock pin and to the spine's flops,
# the partitions' sinks from the bank's view, the skew over both levels, and the worst slacks

foreach library $::env(CORNER_LIBS) {
    read_liberty $library
}
read_db $::env(STAGE_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(LOUVER_FLOW_DIR)/clock_view.tcl
proc parasitics {} {
    if {[info exists ::env(STAGE_EXTRACT)] && $::env(STAGE_EXTRACT)} {
        extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    } else {
        estimate_parasitics -placement
    }
}

# The SDC reads the clock arrivals, so the wires come before it and again after its loads.
set ::clock_tree_built 1
parasitics
read_sdc $::env(DESIGN_SDC)
parasitics

# Early and late arrivals carry the derates, so skew takes the midpoint of the two.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} {
        utl::error FLW 171 "clock report: no clock reaches [get_full_name $pin]"
    }
    return [list $early $late [expr {($early + $late) / 2.0}]]
}

# Partition clock pins, and their sinks from the view's clock tree paths
set middles {}
set latest 0.0
set partition_middles {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [sta_pin "[$inst getName]/core_clk"]
    lassign [arrival $pin] early late middle
    set slew [get_property $pin slew_max]
    set inside_min [view_latency $::env(VIEW_LIB) core_clk min_clock_tree_path $slew]
    set inside_max [view_latency $::env(VIEW_LIB) core_clk max_clock_tree_path $slew]
    puts [format "partition %-16s pin early %.1f late %.1f mean %.1f ps, slew %.1f ps, sinks %.1f to %.1f ps" \
        [$inst getName] $early $late $middle $slew [expr {$middle + $inside_min}] [expr {$middle + $inside_max}]]
    lappend partition_middles $middle
    lappend middles [expr {$middle + $inside_min}] [expr {$middle + $inside_max}]
    set latest [expr {max($latest, $late + $inside_max)}]
}
set pin_low [tcl::mathfunc::min {*}$partition_middles]
set pin_high [tcl::mathfunc::max {*}$partition_middles]
puts [format "partition pins %.1f to %.1f ps, spread %.1f ps" $pin_low $pin_high [expr {$pin_high - $pin_low}]]
set sink_mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
puts [format "partition sinks mean %.1f ps%s" $sink_mean \
    [expr {$inside_max > 0.0 ? "" : " (the view carries no clock tree path)"}]]

# The spine's flops on core_clk
set flops {}
foreach register [all_registers -clock core_clk -cells] {
    if {[[[[ord::get_db_block] findInst [get_full_name $register]] getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            lappend flops [arrival $pin]
        }
    }
}
set flop_middles [lmap entry $flops {lindex $entry 2}]
set flop_mean [expr {[tcl::mathop::+ {*}$flop_middles] / [llength $flop_middles]}]
set flop_late [tcl::mathfunc::max {*}[lmap entry $flops {lindex $entry 1}]]
puts [format "spine flops %d, early %.1f, late %.1f, mean %.1f ps, skew %.1f ps" [llength $flops] \
    [tcl::mathfunc::min {*}[lmap entry $flops {lindex $entry 0}]] $flop_late $flop_mean \
    [expr {[tcl::mathfunc::max {*}$flop_middles] - [tcl::mathfunc::min {*}$flop_middles]}]]
puts [format "spine flops against partition sinks %+.1f ps" [expr {$flop_mean - $sink_mean}]]

lappend middles {*}$flop_middles
set latest [expr {max($latest, $flop_late)}]
puts [format "skew over both levels %.1f ps" [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]]
puts [format "latest sink %.1f ps" $latest]

# fabric_clk
set fabric [lmap pin [get_pins -of_objects [all_registers -clock fabric_clk -cells] -filter "direction == input"] {
    expr {[sta::is_clock $pin] ? [lindex [arrival $pin] 2] : [continue]}
}]
puts [format "fabric flops %d, mean %.1f ps, skew %.1f ps" [llength $fabric] \
    [expr {[tcl::mathop::+ {*}$fabric] / [llength $fabric]}] \
    [expr {[tcl::mathfunc::max {*}$fabric] - [tcl::mathfunc::min {*}$fabric]}]]

puts "worst setup [worst_slack -max]"
puts "tns [total_negative_slack -max]"
puts "worst hold [worst_slack -min]"
