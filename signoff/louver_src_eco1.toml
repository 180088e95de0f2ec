# Top level after functional ECO 1 (SUPERSTEPS cleared by a write), on the top's layout
include = ["signoff/louver_src_eco1.limits.toml", "signoff/louver_src.bumps.toml"]
design = "designs/louver_src_eco1.json"
patience = 3

# The ECO's netlist is compared with the patched RTL resynthesized by the released script.
[files]
synth = "build/eco1/synth/louver_src.v"
def = "build/eco1/final/louver_src.def"
gds = "build/merged/eco1/louver_src.gds"

# The ECO adds cells in free rows of the top and routes only the nets it touches.
[frozen]
start = "build/louver_src/final/louver_src.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on the top: pins, outline, clock tree and every placed cell stay"

# Targets of the ECO, bounded from its plan: 38 cells (a clear decode of six cells and one cell at
# each of the 32 D pins), with room for six buffers, no cell moved, and 84 nets (the 32 D nets on
# each side of the new cells, the decode's 6 and the 14 register outputs that it reads), with room
# for the buffers' nets
[[goal]]
figure = "cells_added"
max = 44

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 96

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
lef = "build/louver_bank_b/abstract/louver_bank.lef"
gds = "build/louver_bank_b/final/louver_bank.gds"
report = "build/signoff/louver_bank/report.json"
lib = { slow = "build/louver_bank_b/abstract/louver_bank_slow.lib", typical = "build/louver_bank_b/abstract/louver_bank_typical.lib", fast = "build/louver_bank_b/abstract/louver_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0, "*u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis, and the top's chains end on the banks' scan_in pins, which a bank reads only while scan_en is high"

# Inputs that the spine never reads
[[allow]]
what = "unread_input"
names = ["ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[1*]", "ahb_haddr[2*]", "ahb_haddr[30]", "ahb_haddr[31]",
  "ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "the AHB-Lite slave decodes address bits 7:0 and NONSEQ from htrans[1] alone, and ignores burst, protection and lock"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]",
  "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[2*]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register is wider than 12 bits, and reserved bits are ignored on write"

# Crossings between core_clk and fabric_clk, and the raw resets
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_handshake.request_line", "u_cdc_handshake.acknowledge_line", "u_cdc_handshake.core_armed"]
reason = "the handshake's request, acknowledge and ready lines each reach the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_handshake.held_address", "u_cdc_handshake.held_write", "u_cdc_handshake.held_write_data"]
reason = "the fabric side's held fields change only at launch, and the core side reads them only while its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_handshake.read_hold"]
to = ["u_ahb_slave.ahb_hrdata"]
reason = "the core side's read value is held from its acknowledge on, and the slave loads it only once the synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage_n", "u_core_reset_sync.rst_out_n"]
modes = ["func"]
reason = "core_rst_n is asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.stage_n", "u_fabric_reset_sync.rst_out_n"]
modes = ["func"]
reason = "fabric_rst_n is asserted asynchronously and released through the fabric reset synchronizer"

# A clearing write of SUPERSTEPS that drops the release of its own core cycle (review row E1)
[[fault]]
patch = "eco/eco1/faults/clear_wins.patch"
fails = "bench"
