# Synthesis of one level, from settings that the Makefile passes in the environment

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The standard cells come first, since the first file sets the units, and the memories last.
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)

# Register and polarity rules
# Registers stay one for one with the source, so the RTL check and the equivalence check can pair them,
# and each keeps its polarity so the scan swap finds a plain DFFHQN behind every register bit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
foreach module $::env(SYNTH_BLACKBOX) {
    read_rtl -blackbox $module
}
read_rtl -top $top $::env(SYNTH_RTL)
link_design $top

# Every clock gate instance stays, an always-enabled one too.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -effort medium -stages $out_dir/stages

# Results
write_netlist $out_dir/$top.v
report_checks -path_count 20 -format full
report_wns -max
report_tns -max
report_cell_usage -flat
