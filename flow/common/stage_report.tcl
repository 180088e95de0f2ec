# Cell mix and setup timing of a saved stage at one corner, from the placement's wire estimates

foreach library $::env(CORNER_LIBS) {
    read_liberty $library
}
read_db $::env(STAGE_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Routed stages are extracted, earlier ones estimated from the placement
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

# Behind the clock tree the SDC reads the clock arrivals, so the wires come before it and again after
# its loads.
if {[info exists ::env(STAGE_TREE)] && $::env(STAGE_TREE)} {
    set ::clock_tree_built 1
    parasitics
}
read_sdc $::env(DESIGN_SDC)
parasitics

# Standard cells by threshold voltage, and the share of hold buffers in the cell area
# Taps, fillers and decaps are left out. The repair names its hold buffers hold*.
set counts [dict create RVT 0 LVT 0 SLVT 0]
set cells 0
set area 0.0
set hold_count 0
set hold_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
            || [string match DECAP* [$master getName]]} {
        continue
    }
    incr cells
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $cell_area}]
    if {[string match hold* [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $cell_area}]
    }
    switch -glob -- [$master getName] {
        *_SL { dict incr counts SLVT }
        *_L { dict incr counts LVT }
        *_R { dict incr counts RVT }
    }
}
puts "cells $cells"
dict for {flavour count} $counts {
    puts [format "cells %s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts [format "cells area %.1f um2" $area]
puts [format "cells hold %d, %.1f um2 (%.1f%% of cell area)" $hold_count $hold_area [expr {100.0 * $hold_area / $area}]]

puts "wns [worst_slack -max]"
puts "tns [total_negative_slack -max]"
puts "worst hold [worst_slack -min]"

# Worst endpoints, then the worst paths in full
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} \
    -digits 1
