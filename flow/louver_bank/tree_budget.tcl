# Tree against the clock latency budget
# The tree builder takes no latency target, so a tree that comes out short of the budget in the
# partition's constraints gets buffers at its root, one at a time, while each brings the mean arrival
# of its flops and SRAM clock pins nearer the budget. The figure is taken from the first
# buffer's input, as the top sees it, and without the 5% late derate. It can only lengthen a tree.
# Placement parasitics overstate this tree: three routed trees of this outline measured 0.84, 0.86
# and 0.88 of their estimates here, so the step aims its estimate at the budget over 0.86.

set budget ""
set channel [open $::env(LOUVER_SDC)]
foreach line [split [read $channel] \n] {
    regexp {^set clock_latency_budget_slow +([\d.]+)$} $line -> budget
}
close $channel
if {$budget eq ""} {
    utl::error FLW 171 "tree budget: no slow clock latency budget in $::env(LOUVER_SDC)"
}

set block [ord::get_db_block]
set port_net [[$block findBTerm core_clk] getNet]

proc root_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm isClocked] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $loads
}

proc tree_latency {port_net} {
    set sinks {}
    foreach register [all_registers -cells] {
        if {1 in [lmap out [get_pins -of_objects $register -filter "direction == output"] {sta::is_clock $out}]} {
            continue
        }
        foreach pin [get_pins -of_objects $register -filter "direction == input"] {
            if {[sta::is_clock $pin]} {
                lappend sinks [get_property $pin arrival_max_rise]
            }
        }
    }
    set roots [lmap pin [root_loads $port_net] {get_property $pin arrival_max_rise}]
    set root [expr {[tcl::mathop::+ {*}$roots] / [llength $roots]}]
    expr {([tcl::mathop::+ {*}$sinks] / [llength $sinks] - $root) / 1.05}
}

set routed_share 0.86
set aim [expr {$budget / $routed_share}]
estimate_parasitics -placement
set latency [tree_latency $port_net]
puts [format "tree budget: %.1f ps from the clock pin to the sinks by estimate, aiming at %.1f ps for a budget of %.1f ps" \
    $latency $aim $budget]
set budget $aim
set stage 0
while {$latency < $budget && $stage < 8} {
    set loads [root_loads $port_net]
    set first [[lindex [$port_net getITerms] 0] getInst]
    set location [lmap value [$first getLocation] {expr {double($value) / [$block getDbUnitsPerMicron]}}]
    insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -load_pins $loads -location $location \
        -buffer_name core_clk_budget_$stage -net_name core_clk_budget_$stage
    estimate_parasitics -placement
    set later [tree_latency $port_net]
    # A buffer that leaves the tree further from its budget than before comes out again.
    if {abs($later - $budget) >= abs($latency - $budget)} {
        # The buffer's name may carry a suffix, and remove_buffers with no match strips every buffer.
        set added [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] core_clk_budget_${stage}*]
        if {[llength $added] != 1} {
            utl::error FLW 173 "tree budget: root buffer $stage not found once ([llength $added] matches)"
        }
        remove_buffers [lindex $added 0]
        estimate_parasitics -placement
        puts [format "tree budget: a root buffer would give %.1f ps, so none is added" $later]
        break
    }
    set latency $later
    incr stage
    puts [format "tree budget: root buffer %d, %.1f ps" $stage $latency]
}
if {abs($latency - $budget) > 15.0} {
    utl::warn FLW 172 [format "tree budget: the tree misses its aim by %+.1f ps" [expr {$latency - $budget}]]
}
