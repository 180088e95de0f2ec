# Bank partition revision B: each SRAM clock pin behind a gate on the SRAM's enable
# Revision B is built from rtl/ by the partition's own rules, in a folder of its own, with the
# clock tree hooks of flow/louver_bank/revision_b/. The top's synthesis and layout, sign-off, flat
# timing and the hand-off read it. The released partition in $(BANK), revision A, stays as it was
# as the start of the partition's frozen check.

.PHONY: bank-b-synth bank-b-place bank-b-cts bank-b-grt bank-b-route bank-b-final bank-b-abstract \
	bank-b-picture bank-b

# BANK_B and its results, final views and abstract are named in the Makefile.

# Its stages run at eight threads whatever THREADS the outer make has, since a layout repeats exactly
# only at a fixed thread count and the signed-off layout was built at eight.
BANK_B_THREADS := 8
BANK_B_MAKE = $(MAKE) --no-print-directory BANK=$(BANK_B) BANK_REVISION=B THREADS=$(BANK_B_THREADS) \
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
