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

# The partition's clock latency budget, from its constraints
set latency ""
set channel [open $::env(LOUVER_BANK_SDC)]
foreach line [split [read $channel] \n] {
    regexp {^set clock_latency_budget_slow +([\d.]+)$} $line -> latency
}
close $channel
if {$latency eq ""} {
    utl::error FLW 168 "clock balance: no slow clock latency budget in $::env(LOUVER_BANK_SDC)"
}
set target [expr {$partitions + $latency}]
puts [format "clock balance: partition pins %.1f ps, the budget for their trees %.1f ps, so the spine's flops aim at %.1f ps" \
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

# Scan inputs
# Hold is repaired on the tree's estimated arrivals. Once routed, the path from scan_in[31] to the
# first flop of its chain had lost 16 ps to them and missed hold by 1.8 ps at sign-off, and a 25 ps
# repair margin for the whole top took 10,807 hold buffers, 8.9% of its cell area. Each scan input
# instead gets one delay cell ahead of its first flop. Its path from the port has a whole shift cycle,
# and 40% of the core period in functional mode.
set delay_master $::env(LOUVER_SCAN_IN_DELAY)
set scan_delays {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
        continue
    }
    set flops {}
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach load [[[$inst findITerm Y] getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend flops $load
                }
            }
        } else {
            lappend flops $iterm
        }
    }
    if {[llength $flops] != 1} {
        utl::error FLW 169 "scan inputs: [$bterm getName] reaches [llength $flops] pins, not one first flop"
    }
    set load [lindex $flops 0]
    set name [string map {[ _ ] {}} [$bterm getName]]
    set location [lmap value [[$load getInst] getLocation] {expr {double($value) / $dbu}}]
    lappend scan_delays [insert_buffer -buffer_cell $delay_master -location $location \
        -load_pins [list [sta_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]] \
        -buffer_name ${name}_hold_delay -net_name ${name}_hold]
}
set_dont_touch $scan_delays
detailed_placement
check_placement -verbose
puts "scan inputs: [llength $scan_delays] delay cells ahead of the chains' first flops"

