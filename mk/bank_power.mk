# Bank partition of release 1.3, built for power
# The released partition in $(BANK) stays as it was and feeds the top's synthesis and layout, so the
# top keeps its routed layout. This one is synthesized with clock gates chosen from the workload's
# activity and laid out by the partition's own rules in a folder of its own. Sign-off, the top's GDS
# merges and the hand-off read it.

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
