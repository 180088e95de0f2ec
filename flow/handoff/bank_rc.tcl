# The routed partition's parasitics from its DEF, extracted as the sign-off command extracts them

foreach lef $::env(STAGE_LEFS) {
    read_lef $lef
}
# A library sets the session's units, which the extraction needs.
read_liberty [lindex $::env(CORNER_LIBS) 0]
read_def $::env(STAGE_DEF)

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
