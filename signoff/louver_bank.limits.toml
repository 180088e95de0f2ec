# Louver-SRC bank partition: limits from the block specification.
# The partition's port budgets, its clock latency budget, utilization and skew
# are derived in the plan and checked by the project's own scripts.
kind = "block"
kit = "asap7"
cells = 12000                  # ceiling: twice the corrected estimate of 6,000 cells (the first
                               # synthesis gave 5,744; a bank is mostly SRAM)

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% per-rail budget; the top holds 2%

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8333             # 1.2 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.025]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 2.0           # estimate per 256x64 bin SRAM
fakeregfile_128x64 = 2.5       # estimate per 128x64 destination SRAM

# Outline fixed at RTL freeze: partitions start at 62% utilization. The synthesized
# bank (cells and SRAMs, about 5,785 um2) at 62% gives 9,331 um2; the bound leaves
# half a point for the row and track grid.
[[goal]]
figure = "die_area_um2"
max = 9400
