# The SRAM clock buffers stay as placed and sized.
set_dont_touch [lmap name $::sram_clock_buffers {get_cells $name}]

set ::clock_tree_built 1
read_sdc $::env(LOUVER_SDC)
source $::env(LOUVER_BANK)/tree_budget.tcl

source $::env(LOUVER_COMMON)/cts_repair.tcl
