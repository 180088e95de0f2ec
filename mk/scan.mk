# Scan shift check of both levels' placed netlists

SCAN := $(BUILD)/scan
SCAN_CHECK := python3 tests/scan/scan_check.py --platform $(PLATFORM_DIR) --black-box $(MEMORY_LIBS) \
	--simulator '$(GATE_SIM)'
SCAN_TOP_ARGUMENTS := --top louver_src --netlist $(SCAN)/louver_src.v --partition $(SCAN)/louver_bank.v \
	--chains 33 --clocks core_clk fabric_clk

.PHONY: scan-check scan-check-bank scan-check-top scan-check-spoiled scan-check-b scan-check-bank-b scan-check-top-b \
	scan-check-b-spoiled

# $(call scan_netlist,DATABASE): the placed netlist
define scan_netlist
	mkdir -p $(@D)
	STAGE_DB=$(1) STAGE_NETLIST=$@ $(PNR_RUN) tests/scan/write_netlist.tcl > $@.log 2>&1 || (tail -20 $@.log; false)
endef

# The bank's netlist serves the top's check and the ECO's too, so each follows its database's content.
$(SCAN)/louver_bank.sha256: $(BANK_RESULTS)/3_place.odb FORCE
	$(call digest,$(BANK_RESULTS)/3_place.odb tests/scan/write_netlist.tcl,scan netlist)

$(SCAN)/louver_src.sha256: $(TOP_RESULTS)/3_place.odb FORCE
	$(call digest,$(TOP_RESULTS)/3_place.odb tests/scan/write_netlist.tcl,scan netlist)

$(SCAN)/louver_bank.v: $(SCAN)/louver_bank.sha256
	$(call scan_netlist,$(BANK_RESULTS)/3_place.odb)

$(SCAN)/louver_src.v: $(SCAN)/louver_src.sha256
	$(call scan_netlist,$(TOP_RESULTS)/3_place.odb)

scan-check-bank: $(SCAN)/louver_bank.v
	$(SCAN_CHECK) --top louver_bank --netlist $< --chains 4 --clocks core_clk --work $(SCAN)/bank

scan-check-top: $(SCAN)/louver_src.v $(SCAN)/louver_bank.v
	$(SCAN_CHECK) $(SCAN_TOP_ARGUMENTS) --work $(SCAN)/top

scan-check: scan-check-bank scan-check-top

# A netlist with one chain link cut, and one with a flop that never shifts, must both fail.
scan-check-spoiled: $(SCAN)/louver_src.v $(SCAN)/louver_bank.v
	! $(SCAN_CHECK) $(SCAN_TOP_ARGUMENTS) --work $(SCAN)/cut --spoil cut
	! $(SCAN_CHECK) $(SCAN_TOP_ARGUMENTS) --work $(SCAN)/enable --spoil enable

# Partition revision B, whose SRAM clock pins each sit behind a clock gate with scan_en as its test
# enable. Its placed database comes from bank-b-place, which these targets never start, and the top
# check takes the top's placed netlist with revision B in every partition instance.
ifneq ($(BANK),$(BANK_B))
SCAN_B_TOP_ARGUMENTS := --top louver_src --netlist $(SCAN)/louver_src.v --partition $(SCAN)/louver_bank_b.v \
	--chains 33 --clocks core_clk fabric_clk --sram-gates

$(SCAN)/louver_bank_b.sha256: $(BANK_B_RESULTS)/3_place.odb FORCE
	$(call digest,$(BANK_B_RESULTS)/3_place.odb tests/scan/write_netlist.tcl,scan netlist)

$(SCAN)/louver_bank_b.v: $(SCAN)/louver_bank_b.sha256
	$(call scan_netlist,$(BANK_B_RESULTS)/3_place.odb)

scan-check-bank-b: $(SCAN)/louver_bank_b.v
	$(SCAN_CHECK) --top louver_bank --netlist $< --chains 4 --clocks core_clk --sram-gates --work $(SCAN)/bank_b

scan-check-top-b: $(SCAN)/louver_src.v $(SCAN)/louver_bank_b.v
	$(SCAN_CHECK) $(SCAN_B_TOP_ARGUMENTS) --work $(SCAN)/top_b

scan-check-b: scan-check-bank-b scan-check-top-b

# SRAM clock gates with their test enable tied low must fail on the edge count, in the partition
# alone and in the top.
scan-check-b-spoiled: $(SCAN)/louver_src.v $(SCAN)/louver_bank_b.v
	$(SCAN_CHECK) --top louver_bank --netlist $(SCAN)/louver_bank_b.v --chains 4 --clocks core_clk --sram-gates \
		--work $(SCAN)/bank_b_test_enable --spoil test_enable > $(SCAN)/bank_b_test_enable.log 2>&1; \
		status=$$?; cat $(SCAN)/bank_b_test_enable.log; [ $$status -ne 0 ] \
		&& grep -q '^SRAM clocks of louver_bank: .* FAIL$$' $(SCAN)/bank_b_test_enable.log
	$(SCAN_CHECK) $(SCAN_B_TOP_ARGUMENTS) --work $(SCAN)/top_b_test_enable --spoil test_enable \
		> $(SCAN)/top_b_test_enable.log 2>&1; \
		status=$$?; cat $(SCAN)/top_b_test_enable.log; [ $$status -ne 0 ] \
		&& grep -q '^SRAM clocks of .* FAIL$$' $(SCAN)/top_b_test_enable.log

scan-check-spoiled: scan-check-b-spoiled
endif
