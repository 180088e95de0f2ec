# Spine flops balanced to the partitions' sinks, then timing repair against the tree

set ::clock_tree_built 1
read_sdc $::env(LOUVER_SDC)
estimate_parasitics -placement

source $::env(LOUVER_FLOW_DIR)/clock_view.tcl

# Mean late arrival over clock pins, in ps
proc mean_arrival {names} {
    set sum 0.0
    foreach name $names {
        set sum [expr {$sum + [get_property [sta_pin $name] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $names]}]
}

set partition_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partition_pins "[$inst getName]/core_clk"
    }
}
set arrivals [lmap name $partition_pins {get_property [sta_pin $name] arrival_max_rise}]
foreach name $partition_pins arrival $arrivals {
    puts [format "clock balance: %-24s %.1f ps" $name $arrival]
}
set partitions [mean_arrival $partition_pins]
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
if {$spread > 20.0} {
    utl::warn FLW 166 [format "clock balance: the partition clock pins spread over %.1f ps" $spread]
}

# Partition clock pin to the middle of its sinks, from the slow view's clock tree paths at the pin's
# slew. A view written before the bank's tree carries none, and the plan's budget stands in for it.
set slew [get_property [sta_pin [lindex $partition_pins 0]] slew_max]
set latency [expr {([view_latency $::env(BANK_LIB_SLOW) core_clk min_clock_tree_path $slew] \
    + [view_latency $::env(BANK_LIB_SLOW) core_clk max_clock_tree_path $slew]) / 2.0}]
if {$latency <= 0.0} {
    set latency $::env(LOUVER_BANK_CLOCK_LATENCY)
}
set target [expr {$partitions + $latency}]
puts [format "clock balance: partition pins %.1f ps, their sinks %.1f ps later, so the spine's flops aim at %.1f ps" \
    $partitions $latency $target]

# Delay ahead of each column's flop tree
# Buffers go in one at a time behind the tree's root buffer until the column's mean arrival comes
# within half a buffer's delay of the partitions' sinks.
set master $::env(LOUVER_COLUMN_BUFFER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
dict for {column names} $::clock_column_flops {
    set root [$block findInst core_clk_flops$column]
    set location [lmap value [$root getLocation] {expr {double($value) / $dbu}}]
    set arrival [mean_arrival $names]
    set step 0.0
    for {set stage 0} {$stage < $::env(LOUVER_CLOCK_DELAY_MAX)} {incr stage} {
        if {$arrival + $step / 2.0 >= $target} {
            break
        }
        set loads {}
        foreach iterm [[[$root findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [sta_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        insert_buffer -buffer_cell $master -load_pins $loads -location $location \
            -buffer_name core_clk_delay${column}_$stage -net_name core_clk_delay${column}_$stage
        estimate_parasitics -placement
        set later [mean_arrival $names]
        set step [expr {$later - $arrival}]
        set arrival $later
    }
    puts [format "clock balance: column %s flops %.1f ps behind %d delay buffers" $column $arrival $stage]
    if {abs($arrival - $target) > 30.0} {
        utl::warn FLW 167 [format "clock balance: column %s flops miss the partitions' sinks by %+.1f ps" $column \
            [expr {$arrival - $target}]]
    }
}
set delay_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match core_clk_delay* [$inst getName]]} {
        lappend delay_cells [$inst getName]
    }
}
if {[llength $delay_cells]} {
    set_dont_touch $delay_cells
}

# Input port buffers
# Sign-off wants a buffer between each switching port and the logic, and after placement a few
# load and drain inputs (ld_out_ready, some ld_in_data bits) meet logic directly. An input that
# still does gets a buffer at its pin, kept through the repairs that follow.
set port_buffer [[ord::get_db] findMaster $::env(LOUVER_PORT_BUFFER)]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {
        expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
    }]
    if {![llength $loads]} {
        continue
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set buffer [insert_buffer -buffer_cell [$port_buffer getName] -location $location \
        -load_pins [lmap iterm $loads {sta_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}] \
        -buffer_name ${name}_port_buffer -net_name ${name}_port]
    set_dont_touch $buffer
    puts "port buffers: [$bterm getName] gets [get_full_name $buffer] ahead of [llength $loads] loads"
}

source $::env(LOUVER_COMMON)/cts_repair.tcl
