# The routed top read again with another abstract of the partition, and its nets at the partitions
# routed again against it
#
# The top was routed against the released partition's abstract, whose obstructions along the port
# edge follow that partition's own wires. A partition built later in the same outline, with the
# same pins, has other wires there, and the top's wires that reach inside the outline to its pins
# can meet them. The routed top's DEF is read with the new abstract, every net with a wire inside a
# partition's outline loses its wires, and the router takes those nets again. Cells, the clock tree
# and every other wire stay as they are.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory {fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$memory.lef
}
read_lef $::env(BANK_LEF)
read_def $::env(START_DEF)

# A DEF holds no global connection rules, so the top's own are set again (the router applies them
# as they are added), for the cells that a later ECO adds.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The partitions' outlines
set outlines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(LOUVER_BANK_MASTER)} {
        set box [$inst getBBox]
        lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $outlines] != $::env(LOUVER_PARTITIONS)} {
    utl::error FLW 191 "partition reroute: [llength $outlines] partitions, $::env(LOUVER_PARTITIONS) expected"
}

# Routing state, with the top's layers and capacities
set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(LOUVER_FLOW_DIR)/global_route.tcl
global_route -start_incremental

# Nets with a wire or via inside an outline
set shape [odb::dbShape]
set rerouted {}
set on_pins 0
set clocks 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set inside 0
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {!$inside && [$shapes next $shape]} {
        foreach outline $outlines {
            lassign $outline x0 y0 x1 y1
            if {[$shape xMin] < $x1 && $x0 < [$shape xMax] && [$shape yMin] < $y1 && $y0 < [$shape yMax]} {
                set inside 1
                break
            }
        }
    }
    if {!$inside} {
        continue
    }
    lappend rerouted $net
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::env(LOUVER_BANK_MASTER)} {
            incr on_pins
            break
        }
    }
    if {[$net getSigType] eq "CLOCK"} {
        incr clocks
    }
}
foreach net $rerouted {
    odb::dbWire_destroy [$net getWire]
}
puts "partition reroute: [llength $rerouted] nets with wires inside a partition outline, $on_pins of them\
    on a partition pin, $clocks clock nets"

global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
    -output_drc $::env(REROUTE_REPORTS)/partition_reroute_drc.rpt

# Nets still without a wire, and what the router left
set unrouted 0
foreach net $rerouted {
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted > 0} {
    utl::error FLW 192 "partition reroute: $unrouted nets are left without a wire"
}
set record [open $::env(REROUTE_REPORTS)/partition_reroute_nets.txt w]
puts $record "# nets routed again against the partition's abstract"
foreach net $rerouted {
    puts $record [$net getName]
}
close $record

write_db $::env(REROUTE_RESULT_DB)
