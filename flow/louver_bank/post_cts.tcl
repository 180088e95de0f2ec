# The SRAM clock buffers stay as placed and sized.
set_dont_touch [lmap name $::sram_clock_buffers {get_cells $name}]

source $::env(LOUVER_COMMON)/cts_repair.tcl
