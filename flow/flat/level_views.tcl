# Netlist and extracted parasitics of one level's final database, for the flat run

read_db $::env(STAGE_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

write_verilog $::env(VIEW_NETLIST)

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
