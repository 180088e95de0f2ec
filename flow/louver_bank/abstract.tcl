# Bank abstract for the top: a timing view of one corner, and the LEF when VIEW_LEF is given
# One corner is loaded a session, since with several loaded every view takes the slow clock-to-output.

foreach library $::env(CORNER_LIBS) {
    read_liberty $library
}
read_db $::env(STAGE_DB)
read_sdc $::env(DESIGN_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# The view carries the bank's own clock tree delay, not a source latency of the top's.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
