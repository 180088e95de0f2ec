# Bank partition, hardened once and placed eight times
include = "signoff/louver_bank.limits.toml"
design = "designs/louver_bank.json"

# Release 1.4: partition revision B, each SRAM clock pin behind a gate on the SRAM's enable, built
# from rtl/ by the partition's own flow. With -D layout=louver_bank a run reads the layout of the
# released partition (revision A), whose RTL is no longer the one in rtl/.
[vars]
layout = "louver_bank_b"

[files]
synth = "build/louver_bank_b/synth/louver_bank.v"
def = "build/$layout/final/louver_bank.def"
gds = "build/$layout/final/louver_bank.gds"

# The partition's interface stays that of release 1.2, whose partition the released build rebuilds
# in build/louver_bank.
[frozen]
start = "build/louver_bank/final/louver_bank.def"
keep = ["pins", "pin_order", "outline"]

# Release 1.4's power target with the SRAM clocks gated (the plan's section on partition revision B)
[[goal]]
figure = "power_mw"
max = 45.0

# Partition port budget: every port is registered on both sides, and the top keeps 0.40 ns of each
# cycle for its hop from the spine register to the pin
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/louver_bank.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/louver_bank.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"
