# Bank abstract for the top: a timing view of one corner, and the LEF when VIEW_LEF is given
# One corner is loaded a session, since with several loaded every view takes the slow clock-to-output.

foreach library $::env(CORNER_LIBS) {
    read_liberty $library
}
read_db $::env(STAGE_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# A routed stage is extracted and timed on its tree, an earlier one estimated with ideal clocks.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
proc parasitics {routed} {
    if {$routed} {
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
        # The timer sees the extraction only once it is read back as SPEF.
        write_spef $::env(VIEW_LIB).spef
        read_spef $::env(VIEW_LIB).spef
        file delete $::env(VIEW_LIB).spef
    } else {
        estimate_parasitics -placement
    }
}

# Behind the tree the SDC reads the clock arrivals, so the wires come before it and again after its
# loads.
if {$routed} {
    set ::clock_tree_built 1
    parasitics $routed
}
read_sdc $::env(DESIGN_SDC)
parasitics $routed

# The view carries the bank's own clock tree delay, not a source latency of the top's.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
