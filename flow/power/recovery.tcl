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
