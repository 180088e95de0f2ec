# Port slacks of the timing view of louver_src, instantiated alone in a harness

foreach lef $::env(HARNESS_LEFS) {
    read_lef $lef
}
foreach library $::env(CORNER_LIBS) {
    read_liberty $library
}
read_verilog $::env(HARNESS_NETLIST)
link_design louver_src_harness
read_sdc $::env(HARNESS_SDC)

source [file join [file dirname [info script]] port_slack.tcl]
