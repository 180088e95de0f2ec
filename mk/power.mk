# Quick power of a bank database on the testbench's workload, at the typical corner

.PHONY: bank-quick-power bank-quick-power-selftest

QUICK_POWER_DB ?= $(BANK_B_RESULTS)/6_final.odb
QUICK_POWER := $(BUILD)/quick_power/$(basename $(notdir $(QUICK_POWER_DB)))
QUICK_POWER_DESIGN := designs/louver_bank.json
QUICK_POWER_LIMITS := signoff/louver_bank.limits.toml
QUICK_POWER_MODELS := $(MEMORIES:%=sim/%.sv)
QUICK_POWER_SCRIPT := python3 flow/power/quick_power.py

# The bank's instance in the testbench, then the sources, from the design's description
QUICK_POWER_BENCH := $(shell cd $(ROOT) && python3 -c 'import json; d = json.load(open("$(QUICK_POWER_DESIGN)")); \
	b = d["bench"]; print(b["top"] + "." + b["instance"], *d["files"], *b["files"])')
QUICK_POWER_SCOPE := $(firstword $(QUICK_POWER_BENCH))

$(QUICK_POWER)/inputs.sha256: $(QUICK_POWER_DB) FORCE
	$(call digest,$(QUICK_POWER_DB) $(wordlist 2,$(words $(QUICK_POWER_BENCH)),$(QUICK_POWER_BENCH)) \
		$(QUICK_POWER_DESIGN) $(QUICK_POWER_MODELS) $(QUICK_POWER_LIMITS) $(BANK_SDC) tools/power.mk \
		flow/power/quick_power.py flow/power/quick_power.tcl tests/scan/write_netlist.tcl tests/scan/scan_check.py, \
		$(TOOL_VERSIONS) $(STD_LIBS_TYPICAL) $(MEMORY_LIBS) $(THREADS))

# Netlist of the stage
$(QUICK_POWER)/louver_bank.v: $(QUICK_POWER)/inputs.sha256
	STAGE_DB=$(QUICK_POWER_DB) STAGE_NETLIST=$@.new $(PNR_RUN) tests/scan/write_netlist.tcl > $@.log 2>&1 \
		|| (tail -20 $@.log; false)
	mv $@.new $@

# Workload on the netlist, with a SAIF record for every cell pin
# The simulator records each net once, in the scope that declares it, and the timing session takes
# activity only from records of ports and cell pins. Each cell therefore gets a record built from its nets.
$(QUICK_POWER)/pins.saif: $(QUICK_POWER)/louver_bank.v
	$(QUICK_POWER_SCRIPT) simulate --netlist $< --design $(QUICK_POWER_DESIGN) --platform $(PLATFORM_DIR) \
		--memory-models $(QUICK_POWER_MODELS) --saif $(QUICK_POWER)/workload.saif \
		--simulator '$(call gate_activity_sim,$(QUICK_POWER)/workload.saif,$(QUICK_POWER_SCOPE))' \
		--work $(QUICK_POWER)/simulation --output $@.new
	mv $@.new $@

# $(call quick_power_session,SAIF,REPORT FOLDER): the router's power session on the stage
quick_power_session = FLOW_HOME=$(FLOW_HOME) STAGE_DB=$(QUICK_POWER_DB) \
	DESIGN_SDC=$(ROOT)/$(BANK_SDC) CORNER_LIBS='$(STD_LIBS_TYPICAL) $(MEMORY_LIBS)' POWER_SAIF=$(1) \
	POWER_SCOPE=$(subst .,/,$(QUICK_POWER_SCOPE)) POWER_DIR=$(2) $(PNR_RUN) flow/power/quick_power.tcl \
	> $(2)/session.log 2>&1

# $(call quick_power_summary,SAIF,REPORT FOLDER)
quick_power_summary = $(QUICK_POWER_SCRIPT) summarize --session $(2) --saif $(1) --limits $(QUICK_POWER_LIMITS) \
	--summary $(2)/summary.txt --table $(2)/instances.tsv

$(QUICK_POWER)/summary.txt: $(QUICK_POWER)/pins.saif
	rm -rf $(QUICK_POWER)/session && mkdir -p $(QUICK_POWER)/session
	$(call quick_power_session,$<,$(QUICK_POWER)/session) || (tail -20 $(QUICK_POWER)/session/session.log; false)
	$(call quick_power_summary,$<,$(QUICK_POWER)/session)
	cp $(QUICK_POWER)/session/summary.txt $(QUICK_POWER)/session/instances.tsv $(QUICK_POWER)/

bank-quick-power: $(QUICK_POWER)/summary.txt
	cat $<

# Two bad inputs. With the bank's scope renamed in the SAIF the session must stop before any power is
# reported. The simulator's own SAIF, which holds nets but no cell pins, must fail the annotation check.
QUICK_POWER_SELFTEST := $(QUICK_POWER)/selftest

bank-quick-power-selftest: $(QUICK_POWER)/pins.saif
	rm -rf $(QUICK_POWER_SELFTEST)
	mkdir -p $(QUICK_POWER_SELFTEST)/renamed $(QUICK_POWER_SELFTEST)/nets
	sed 's/^(INSTANCE u_bank0$$/(INSTANCE u_bank0_renamed/' $< > $(QUICK_POWER_SELFTEST)/renamed.saif
	grep -q '^(INSTANCE u_bank0_renamed$$' $(QUICK_POWER_SELFTEST)/renamed.saif
	! $(call quick_power_session,$(QUICK_POWER_SELFTEST)/renamed.saif,$(QUICK_POWER_SELFTEST)/renamed)
	test ! -e $(QUICK_POWER_SELFTEST)/renamed/groups.json
	tail -2 $(QUICK_POWER_SELFTEST)/renamed/session.log
	$(call quick_power_session,$(QUICK_POWER)/workload.saif,$(QUICK_POWER_SELFTEST)/nets) \
		|| (tail -20 $(QUICK_POWER_SELFTEST)/nets/session.log; false)
	! $(call quick_power_summary,$(QUICK_POWER)/workload.saif,$(QUICK_POWER_SELFTEST)/nets) \
		> $(QUICK_POWER_SELFTEST)/nets/summary.log
	cat $(QUICK_POWER_SELFTEST)/nets/summary.log
	grep -q '^quick power FAIL: .* cell pins .* have activity from the SAIF, under 90%' \
		$(QUICK_POWER_SELFTEST)/nets/summary.log
	@echo "quick power selftest PASS: both bad inputs fail"

# Power by class and unit from a sign-off run of the partition
.PHONY: power-breakdown power-breakdown-selftest
POWER_RUN ?= build/signoff/louver_bank
POWER_BREAKDOWN = python3 flow/power/power_breakdown.py --limits signoff/louver_bank.limits.toml

power-breakdown:
	$(POWER_BREAKDOWN) --run $(POWER_RUN)

# A run whose instance table lost a column in one row must fail.
power-breakdown-selftest:
	rm -rf $(BUILD)/power_breakdown_selftest && mkdir -p $(BUILD)/power_breakdown_selftest/power
	cp -r $(POWER_RUN)/report.json $(POWER_RUN)/layout $(POWER_RUN)/activity $(BUILD)/power_breakdown_selftest/
	awk -F'\t' 'NR == 100 { NF = 5 } { print }' OFS='\t' $(POWER_RUN)/power/instances.tsv \
		> $(BUILD)/power_breakdown_selftest/power/instances.tsv
	@if $(POWER_BREAKDOWN) --run $(BUILD)/power_breakdown_selftest > $(BUILD)/power_breakdown_selftest.log 2>&1; then \
		echo "FAIL  power-breakdown passed on a cut table"; exit 1; \
	else \
		echo "pass  power-breakdown: $$(grep -m1 '^FAIL' $(BUILD)/power_breakdown_selftest.log)"; \
	fi
