# Clock tree hook of partition revision B, in place of the bank's own pre_cts.tcl
source $::env(LOUVER_BANK)/port_net_names.tcl
source $::env(LOUVER_BANK)/revision_b/sram_clock_gates.tcl
