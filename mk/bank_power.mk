# Bank partition of release 1.3, built for power
# The released partition in $(BANK) stays as it was. This one is synthesized with clock gates chosen
# from the workload's activity and laid out by the partition's own rules in a folder of its own.

.PHONY: workload-dump bank-power-synth bank-power top-merges

include $(TOOLS_DIR)/power.mk

BANK_POWER := $(BUILD)/louver_bank_power
BANK_POWER_NETLIST := $(BANK_POWER)/synth/louver_bank.v
BANK_POWER_RESULTS := $(BANK_POWER)/orfs/results/asap7/louver_bank/base
BANK_POWER_GDS := $(BANK_POWER)/final/louver_bank.gds
BANK_POWER_VIEWS := $(BANK_POWER)/final/louver_bank.def $(BANK_POWER_GDS) $(BANK_POWER)/abstract/louver_bank.lef \
	$(foreach corner,slow fast typical,$(BANK_POWER)/abstract/louver_bank_$(corner).lib)
BANK_POWER_GATE := ICGx1_ASAP7_75t_R

# Workload dump
# The partition's testbench files as sign-off's bench reads them, with the SRAM and clock gate models
WORKLOAD := $(BUILD)/workload
WORKLOAD_FILES := $(shell cd $(ROOT) && python3 -c 'import json; d = json.load(open("designs/louver_bank.json")); \
	print(" ".join(d["files"] + ["sim/%s.sv" % m for m in d["macros"]] + ["sim/ICGx1_ASAP7_75t_R.sv"] + d["bench"]["files"]))')

$(WORKLOAD)/inputs.sha256: FORCE
	$(call digest,$(WORKLOAD_FILES) $(TOOLS_DIR)/power.mk,workload)

$(WORKLOAD)/workload.vcd: $(WORKLOAD)/inputs.sha256
	printf '%s\n' $(WORKLOAD_FILES) > $(WORKLOAD)/files.f
	cd $(ROOT) && $(call workload_dump,$(WORKLOAD)/files.f,louver_tb,+test=workload,$@.new) \
		> $(WORKLOAD)/workload.log 2>&1 || { tail -20 $(WORKLOAD)/workload.log; false; }
	grep -q '^BENCH PASS' $(WORKLOAD)/workload.log
	mv $@.new $@

workload-dump: $(WORKLOAD)/workload.vcd

# Synthesis with clock gates
# The dump's date line is left out of the digest, which follows the testbench's files instead.
$(BANK_POWER)/synth/inputs.sha256: $(WORKLOAD)/inputs.sha256 FORCE
	$(call digest,$(BANK_RTL) $(BANK_SDC) $(SYNTH_INPUTS) $(SYNTH_POWER_TCL) $(TOOLS_DIR)/power.mk \
		flow/power/gate_test_enable.py $(WORKLOAD)/inputs.sha256,$(SYNTH_SETTINGS) $(MEMORY_LIBS) $(BANK_POWER_GATE))

$(BANK_POWER_NETLIST): $(BANK_POWER)/synth/inputs.sha256 $(WORKLOAD)/workload.vcd
	rm -rf $(BANK_POWER)/synth/gates
	$(call synthesize_power,louver_bank,$(BANK_RTL),$(BANK_SDC),$(BANK_POWER)/synth/gates,$(MEMORY_LIBS), \
		$(WORKLOAD)/workload.vcd,louver_tb/dut/u_bank0,core_clk,$(BANK_POWER_GATE))
	grep -E 'clock gates for' $(BANK_POWER)/synth/gates/synth.log
	python3 flow/power/gate_test_enable.py $(BANK_POWER)/synth/gates/louver_bank.v --output $@.new
	mv $@.new $@

bank-power-synth: $(BANK_POWER_NETLIST)

# Layout by the partition's rules, in its own folder
# The netlist is never remade by the inner make, whose synthesis rule is the released one.
BANK_POWER_MAKE = $(MAKE) --no-print-directory BANK=$(BANK_POWER) \
	BANK_IMAGE=$(ROOT)/doc/images/louver_bank_power.png -o $(BANK_POWER_NETLIST)

# The inner make reads this file too, where these views are its own targets.
ifneq ($(BANK),$(BANK_POWER))
$(BANK_POWER_VIEWS) &: $(BANK_POWER_NETLIST) FORCE
	$(BANK_POWER_MAKE) bank-final bank-abstract
endif

bank-power: $(BANK_POWER_VIEWS)

# Power recovery on the released partition
# The released partition's routed database takes smaller SRAM clock buffers and sizes recovered
# where slack allows (flow/power/recovery.tcl). The flow's final report and GDS merge then run on the
# result as on the released partition.
RECOVERY_STEPS ?= clock sizes
RECOVERY_SETTINGS := RECOVERY_SRAM_CLOCK_BUFFER=BUFx6f_ASAP7_75t_L RECOVERY_SETUP_MARGIN=20
RECOVERED_VIEWS := $(RECOVERED_FINAL)/louver_bank.def $(RECOVERED_FINAL)/louver_bank.gds \
	$(RECOVERED)/abstract/louver_bank.lef \
	$(foreach corner,slow fast typical,$(RECOVERED)/abstract/louver_bank_$(corner).lib)

$(RECOVERED)/recovery.sha256: $(BANK)/final.sha256 FORCE
	$(call digest,$(BANK)/final.sha256 flow/power/recovery.tcl $(BANK_SDC),$(RECOVERY_STEPS) $(RECOVERY_SETTINGS))

$(RECOVERED_RESULTS)/6_1_fill.odb: $(RECOVERED)/recovery.sha256 $(BANK_RESULTS)/6_final.odb
	rm -rf $(RECOVERED)/orfs
	mkdir -p $(@D) $(RECOVERED_REPORTS)
	FLOW_HOME=$(FLOW_HOME) SLOW_LIBS='$(BANK_LIBS_slow)' FAST_LIBS='$(BANK_LIBS_fast)' \
		DESIGN_SDC=$(ROOT)/$(BANK_SDC) RECOVERY_START_DB=$(BANK_RESULTS)/6_final.odb \
		RECOVERY_RESULT_DB=$@.new RECOVERY_REPORTS=$(RECOVERED_REPORTS) RECOVERY_STEPS='$(RECOVERY_STEPS)' \
		$(RECOVERY_SETTINGS) $(PNR_RUN) flow/power/recovery.tcl > $(RECOVERED)/recovery.log 2>&1 \
		|| (tail -30 $(RECOVERED)/recovery.log; false)
	grep -E '^recovery:' $(RECOVERED)/recovery.log
	@violations=$$(grep -c 'violation type' $(RECOVERED_REPORTS)/recovery_route_drc.rpt || true); \
		echo "router violations: $$violations"; [ "$$violations" = 0 ]
	cp $(BANK_RESULTS)/6_final.sdc $(RECOVERED_RESULTS)/6_1_fill.sdc
	mv $@.new $@

$(RECOVERED_RESULTS)/6_final.odb $(RECOVERED_RESULTS)/6_final.def $(RECOVERED_RESULTS)/6_final.gds &: \
		$(RECOVERED_RESULTS)/6_1_fill.odb
	$(BANK_FLOW) WORK_HOME=$(RECOVERED)/orfs do-6_report do-gds

$(RECOVERED_FINAL)/louver_bank.def: $(RECOVERED_RESULTS)/6_final.def
	mkdir -p $(@D)
	cp $< $@

$(RECOVERED_FINAL)/louver_bank.gds: $(RECOVERED_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Its abstract, one corner a session, as for the released partition
recovered_view = FLOW_HOME=$(FLOW_HOME) STAGE_DB=$(RECOVERED_RESULTS)/6_final.odb \
	DESIGN_SDC=$(ROOT)/$(BANK_SDC) PORT_DRIVER= CORNER_LIBS='$(1) $(MEMORY_LIBS)' VIEW_LIB=$(2) $(4) \
	$(PNR_RUN) flow/louver_bank/abstract.tcl > $(RECOVERED)/abstract/$(3).log 2>&1 \
	|| (tail -20 $(RECOVERED)/abstract/$(3).log; false)

$(filter $(RECOVERED)/abstract/%,$(RECOVERED_VIEWS)) &: $(RECOVERED_RESULTS)/6_final.odb flow/louver_bank/abstract.tcl
	mkdir -p $(RECOVERED)/abstract
	$(call recovered_view,$(STD_LIBS_SLOW),$(RECOVERED)/abstract/louver_bank_slow.lib,slow, \
		VIEW_LEF=$(RECOVERED)/abstract/louver_bank.lef)
	$(call recovered_view,$(STD_LIBS_FAST),$(RECOVERED)/abstract/louver_bank_fast.lib,fast)
	$(call recovered_view,$(STD_LIBS_TYPICAL),$(RECOVERED)/abstract/louver_bank_typical.lib,typical)

.PHONY: bank-recovered
bank-recovered: $(RECOVERED_VIEWS) $(RECOVERED_FINAL)/clock_slow.rpt $(RECOVERED_FINAL)/clock_fast.rpt \
	$(RECOVERED_FINAL)/clock_typical.rpt

# Its clock reports, as the released partition's feed the clock budget table
$(RECOVERED_FINAL)/clock_%.rpt: $(RECOVERED_RESULTS)/6_final.odb flow/common/clock_report.tcl
	mkdir -p $(@D)
	$(call clock_report,$<,$*,1)

# The tops' GDS with partition revision B
# The top and the top after ECO 1, each merged with revision B's GDS at the paths that sign-off
# reads
MERGED := $(BUILD)/merged

# $(call top_merge,NAME,RESULTS FOLDER)
define top_merge
$(MERGED)/$(1).sha256: $(2)/6_final.def $(BANK_B_FINAL)/louver_bank.gds FORCE
	$$(call digest,$(2)/6_final.def $(BANK_B_FINAL)/louver_bank.gds,merge)

$(MERGED)/$(1)/louver_src.gds: $(MERGED)/$(1).sha256 $(2)/6_final.def $(BANK_B_FINAL)/louver_bank.gds
	rm -rf $(MERGED)/$(1)/orfs
	mkdir -p $(MERGED)/$(1)/orfs/results/asap7/louver_src/base $(MERGED)/$(1)/orfs/logs/asap7/louver_src/base \
		$(MERGED)/$(1)/orfs/reports/asap7/louver_src/base
	cp $(2)/6_final.def $(MERGED)/$(1)/orfs/results/asap7/louver_src/base/
	$$(TOP_BACKEND_FLOW) WORK_HOME=$(MERGED)/$(1)/orfs BANK_GDS=$(BANK_B_FINAL)/louver_bank.gds do-gds
	cp $(MERGED)/$(1)/orfs/results/asap7/louver_src/base/6_final.gds $$@
endef
$(eval $(call top_merge,top,$(TOP_RESULTS)))
$(eval $(call top_merge,eco1,$(ECO1_RESULTS)))

top-merges: $(MERGED)/top/louver_src.gds $(MERGED)/eco1/louver_src.gds

# Scan shift through the recovered partition's four chains, on its routed netlist
.PHONY: bank-recovered-scan
$(RECOVERED)/scan/louver_bank.v: $(RECOVERED_RESULTS)/6_final.odb
	$(call scan_netlist,$<)

bank-recovered-scan: $(RECOVERED)/scan/louver_bank.v
	$(SCAN_CHECK) --top louver_bank --netlist $< --chains 4 --clocks core_clk --work $(RECOVERED)/scan/work
