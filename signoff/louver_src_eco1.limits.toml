# Louver-SRC top level after its first functional ECO: the same limits as the released top.
# Utilization, skew, insertion delay, hold-buffer area, SLVT share and the
# flat timing across both levels are checked by the project's own scripts.
kind = "block"
kit = "asap7"
cells = 70000                  # ceiling: twice the 35,000-cell estimate for the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per-rail budget; each partition holds 1%

# Clocks by mode

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8333             # 1.2 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 1.6667             # AHB-Lite fabric, 600 MHz, asynchronous to core_clk
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.050]

# Port budgets by interface, against the mean clock arrival at the registers

[[timing.port]]
name = ["ig_*"]                # west edge: eight scatter-update credit links
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["ld_*"]                # east edge: 256-bit load and drain port
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["ahb_*"]               # north edge: AHB-Lite configuration port
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]

[[timing.port]]
name = ["scan_*"]              # test access; in functional mode only scan_out toggles
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]                   # every port during scan shift
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput under uniform destinations, from the testbench's workload run

[[goal]]
figure = "bench_bank_updates_per_cycle"
min = 0.6

# Outline fixed at RTL freeze: 511.434 x 393.390 um less the 102.276 x 98.280 um
# northeast notch. The figure counts the bounding box, 201,193 um2.
[[goal]]
figure = "die_area_um2"
max = 201200
