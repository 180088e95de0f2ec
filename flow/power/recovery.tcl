# Power recovery on the released partition's routed database
# Pins, outline and placement of untouched cells stay. Changed cells are legalized with every other
# cell locked, and only the nets on changed cells are routed again.

define_corners slow fast
foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(RECOVERY_START_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]
set steps $::env(RECOVERY_STEPS)

proc extract {} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $::env(RECOVERY_RESULT_DB).spef
    read_spef $::env(RECOVERY_RESULT_DB).spef
    file delete $::env(RECOVERY_RESULT_DB).spef
}
set ::clock_tree_built 1
extract
read_sdc $::env(DESIGN_SDC)
extract
set_propagated_clock [all_clocks]

proc masters {} {
    set result [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set result [$inst getName] [[$inst getMaster] getName]
    }
    return $result
}
set before [masters]
puts [format "recovery: start setup %.2f, hold %.2f (library units)" \
    [sta::worst_slack -max] [sta::worst_slack -min]]

# SRAM clock buffers
# Each drives one 25 fF SRAM clock pin over a micron of wire, so a BUFx12 is far larger than the
# slew limit asks; a BUFx6f keeps the pin's slew near the flops' and costs half the internal power.
if {"clock" in $steps} {
    set smaller [[ord::get_db] findMaster $::env(RECOVERY_SRAM_CLOCK_BUFFER)]
    set swapped 0
    foreach inst [$block getInsts] {
        if {[string match *_clock_buffer [$inst getName]]} {
            $inst setDoNotTouch 0
            $inst swapMaster $smaller
            $inst setDoNotTouch 1
            incr swapped
        }
    }
    if {$swapped != 20} {
        utl::error FLW 181 "recovery: expected 20 SRAM clock buffers, found $swapped"
    }
    puts "recovery: $swapped SRAM clock buffers now [$smaller getName]"
}

# Sizes and thresholds where slack allows
# Each logic cell tries its smaller and higher-threshold twins, smallest first, and keeps the first
# that leaves setup above the margin, and hold, slew and capacitance no worse than at the start. New
# slews keep 60 ps under the limit, since the nets are routed again afterwards. Clock, hold, port and
# scan enable cells, drivers of SRAM pins and of output ports, flops and gates stay as they are.
proc threshold_rank {name} {
    if {[string match *_ASAP7_75t_R $name]} { return 0 }
    if {[string match *_ASAP7_75t_L $name]} { return 1 }
    return 2
}
if {"sizes" in $steps} {
    sta::make_equiv_cells
    set setup_floor $::env(RECOVERY_SETUP_MARGIN)
    set hold_floor [sta::worst_slack -min]
    set slew_floor [sta::max_slew_violation_count]
    set slew_margin [expr {min([sta::max_slew_check_slack], 60.0)}]
    set capacitance_floor [sta::max_capacitance_violation_count]
    set tried 0
    set kept 0

    # The scan enable's buffers are held by case analysis here, so this session sees no slew on them.
    set scan_tree {}
    set nets [list [[$block findBTerm scan_en] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] && $inst ni $scan_tree} {
                lappend scan_tree $inst
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    puts "recovery: [llength $scan_tree] scan enable buffers kept"

    # Nets into SRAM pins keep their wires, since the router leaves spacing faults at those pins.
    set sram_drivers {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} {
                    lappend sram_drivers [$driver getInst]
                }
            }
        }
    }
    set sram_drivers [lsort -unique $sram_drivers]
    puts "recovery: [llength $sram_drivers] cells that drive SRAM pins kept"

    # Drivers of the partition's outputs see the top's wires, which this session doesn't load.
    set port_drivers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend port_drivers [$iterm getInst]
            }
        }
    }
    puts "recovery: [llength $port_drivers] cells that drive output ports kept"
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$inst isDoNotTouch] || [$master isBlock] || [$inst getPlacementStatus] eq "LOCKED" || $inst in $scan_tree || $inst in $sram_drivers
                || $inst in $port_drivers} continue
        if {![regexp {^(AND|OR|NAND|NOR|AO|OA|AOI|OAI|XOR|XNOR|INV|BUF|MAJ|FA|HA|NOR|A2O|O2A)} $master_name]} continue
        if {[regexp {^(hold|clkbuf|clkload|input|output|.*_clock_buffer)} $name]} continue
        set cell [get_lib_cells -quiet */$master_name]
        if {$cell eq ""} continue
        set width [$master getWidth]
        set rank [threshold_rank $master_name]
        set options {}
        foreach twin [sta::find_equiv_cells [lindex $cell 0]] {
            set twin_name [get_name $twin]
            set twin_master [[ord::get_db] findMaster $twin_name]
            if {$twin_master eq "NULL" || $twin_name eq $master_name} continue
            if {[$twin_master getWidth] > $width || [threshold_rank $twin_name] > $rank} continue
            if {[$twin_master getWidth] == $width && [threshold_rank $twin_name] == $rank} continue
            lappend options [list [$twin_master getWidth] [threshold_rank $twin_name] $twin_master]
        }
        foreach option [lsort -integer -index 0 [lsort -integer -index 1 $options]] {
            incr tried
            $inst swapMaster [lindex $option 2]
            if {[sta::worst_slack -max] >= $setup_floor && [sta::worst_slack -min] >= $hold_floor
                    && [sta::max_slew_violation_count] <= $slew_floor
                    && [sta::max_slew_check_slack] >= $slew_margin
                    && [sta::max_capacitance_violation_count] <= $capacitance_floor} {
                incr kept
                break
            }
            $inst swapMaster $master
        }
    }
    puts "recovery: $tried swaps tried, $kept cells smaller or on a higher threshold"
}

# Changed cells
set after [masters]
set changed {}
dict for {name master} $after {
    if {[dict get $before $name] ne $master} {
        lappend changed [$block findInst $name]
    }
}
puts "recovery: [llength $changed] cells changed"

# Legalize the changed cells alone, in room taken from fill and decap
set fill_pattern {^(DECAPx[0-9]+|FILLER|FILLERxp5)_ASAP7_75t_}
set locked {}
foreach inst [$block getInsts] {
    if {[regexp $fill_pattern [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    } elseif {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set fill_cells {}
foreach threshold {R L SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${size}_ASAP7_75t_$threshold
    }
}
filler_placement $fill_cells

# Routing of the nets on changed cells
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1 \
    -output_drc $::env(RECOVERY_REPORTS)/recovery_route_drc.rpt
global_connect

extract
puts [format "recovery: end setup %.2f, hold %.2f (library units), %d slew and %d capacitance violations" \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0 || [sta::worst_slack -max] < 0} {
    utl::error FLW 182 "recovery: the result breaks setup, slew or capacitance"
}

set record [open $::env(RECOVERY_REPORTS)/recovery_cells.txt w]
puts $record "# cell released recovered"
foreach inst $changed {
    puts $record "[$inst getName] [dict get $before [$inst getName]] [[$inst getMaster] getName]"
}
close $record
puts "recovery: [dict size $touched] nets routed again"

write_db $::env(RECOVERY_RESULT_DB)
