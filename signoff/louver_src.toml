# Top level: spine, ports and control around eight bank partitions
include = "signoff/louver_src.limits.toml"
design = "designs/louver_src.json"
patience = 3

[files]
synth = "build/louver_src/synth/louver_src.v"
def = "build/louver_src/final/louver_src.def"
gds = "build/louver_src/final/louver_src.gds"

[[mode]]
name = "func"
sdc = ["constraints/louver_src.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/louver_src.sdc"]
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

[[macro]]
name = "louver_bank"
lef = "build/louver_bank/abstract/louver_bank.lef"
gds = "build/louver_bank/final/louver_bank.gds"
lib = { slow = "build/louver_bank/abstract/louver_bank_slow.lib", typical = "build/louver_bank/abstract/louver_bank_typical.lib", fast = "build/louver_bank/abstract/louver_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"
