# Cell mix and setup timing of a saved stage at one corner, from the placement's wire estimates

foreach library $::env(CORNER_LIBS) {
    read_liberty $library
}
read_db $::env(STAGE_DB)
read_sdc $::env(DESIGN_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Standard cells by threshold voltage, taps and fillers left out
set counts [dict create RVT 0 LVT 0 SLVT 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
        continue
    }
    incr cells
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

puts "wns [worst_slack -max]"
puts "tns [total_negative_slack -max]"
puts "worst hold [worst_slack -min]"

# Worst endpoints, then the worst paths in full
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} \
    -digits 1
