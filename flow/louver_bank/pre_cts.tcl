source $::env(LOUVER_BANK)/port_net_names.tcl
source $::env(LOUVER_BANK)/sram_clock_buffers.tcl
