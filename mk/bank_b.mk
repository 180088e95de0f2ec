# Bank partition revision B (release 1.4): each SRAM clock pin behind a gate on the SRAM's enable
# Revision B is built from rtl/ by the partition's own rules, in a folder of its own, with the
# clock tree hooks of flow/louver_bank/revision_b/. Sign-off, the tops' GDS merges, flat timing and
# the hand-off read it. The released partition in $(BANK), revision A, stays as it was and feeds the
# top's synthesis and layout, so the top keeps its routed layout.

.PHONY: bank-b-synth bank-b-place bank-b-cts bank-b-grt bank-b-route bank-b-final bank-b-abstract \
	bank-b-picture bank-b

BANK_B := $(BUILD)/louver_bank_b
BANK_B_RESULTS := $(BANK_B)/orfs/results/asap7/louver_bank/base
BANK_B_REPORTS := $(BANK_B)/orfs/reports/asap7/louver_bank/base
BANK_B_FINAL := $(BANK_B)/final
BANK_B_LEF := $(BANK_B)/abstract/louver_bank.lef
BANK_B_LIB_SLOW := $(BANK_B)/abstract/louver_bank_slow.lib
BANK_B_LIB_FAST := $(BANK_B)/abstract/louver_bank_fast.lib
BANK_B_LIB_TYPICAL := $(BANK_B)/abstract/louver_bank_typical.lib
BANK_B_VIEWS := $(BANK_B_FINAL)/louver_bank.def $(BANK_B_FINAL)/louver_bank.gds $(BANK_B_LEF) \
	$(BANK_B_LIB_SLOW) $(BANK_B_LIB_FAST) $(BANK_B_LIB_TYPICAL)

BANK_B_MAKE = $(MAKE) --no-print-directory BANK=$(BANK_B) BANK_REVISION=B \
	BANK_IMAGE=$(ROOT)/doc/images/louver_bank_b.png

# The inner make reads this file too, where these are its own targets.
ifneq ($(BANK),$(BANK_B))
bank-b-synth bank-b-place bank-b-cts bank-b-grt bank-b-route bank-b-final bank-b-abstract bank-b-picture: FORCE
	$(BANK_B_MAKE) $(patsubst bank-b-%,bank-%,$@)

$(BANK_B_VIEWS) &: FORCE
	$(BANK_B_MAKE) bank-final bank-abstract

$(BANK_B)/synth/louver_bank.v $(BANK_B)/cells.rpt $(BANK_B)/placed.def: FORCE
	$(BANK_B_MAKE) $@

bank-b: $(BANK_B_VIEWS)
endif

# Scan shift through the partition's four chains, on its routed netlist
.PHONY: bank-b-scan
$(BANK_B)/scan/louver_bank.sha256: $(BANK_B_RESULTS)/6_final.odb FORCE
	$(call digest,$(BANK_B_RESULTS)/6_final.odb tests/scan/write_netlist.tcl,scan netlist)

$(BANK_B)/scan/louver_bank.v: $(BANK_B)/scan/louver_bank.sha256
	$(call scan_netlist,$(BANK_B_RESULTS)/6_final.odb)

bank-b-scan: $(BANK_B)/scan/louver_bank.v
	$(SCAN_CHECK) --top louver_bank --netlist $< --chains 4 --clocks core_clk --sram-gates --work $(BANK_B)/scan/work
