# Functional ECO 1: SUPERSTEPS cleared by a write
# The released RTL and testbench stay as they are. The ECO's patches in eco/eco1/ are applied in name
# order to a copy of rtl/, tb/ and sim/, which the ECO's synthesis, testbench and sign-off read.

.PHONY: eco1-sources

ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED := $(SRC_RTL) $(sort $(wildcard tb/*.sv)) $(sort $(wildcard sim/*.sv))

$(ECO1)/sources.sha256: FORCE
	$(call digest,$(ECO1_COPIED) $(ECO1_PATCHES),eco1 sources)

# A patch that no longer applies stops the build, so the copy never holds a half-patched file.
$(ECO1_SRC)/applied: $(ECO1)/sources.sha256
	rm -rf $(ECO1_SRC) $(ECO1_SRC).new
	mkdir -p $(ECO1_SRC).new
	cd $(ROOT) && cp --parents $(ECO1_COPIED) $(ECO1_SRC).new
	for patch in $(ECO1_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --forward --batch --no-backup-if-mismatch -d $(ECO1_SRC).new < $(ROOT)/$$patch || exit 1; \
	done
	printf '%s\n' $(ECO1_PATCHES) > $(ECO1_SRC).new/applied
	mv $(ECO1_SRC).new $(ECO1_SRC)

eco1-sources: $(ECO1_SRC)/applied

# Patched RTL, synthesized by the released script and settings
# The ECO's cells are derived from this netlist, and sign-off's equivalence check compares the
# ECO's layout with it.
.PHONY: eco1-synth
ECO1_RTL := $(SRC_RTL:%=$(ECO1_SRC)/%)
ECO1_NETLIST := $(ECO1)/synth/louver_src.v

$(ECO1)/synth/inputs.sha256: $(ECO1_SRC)/applied $(TOP_BANK_LIB_SLOW) FORCE
	$(call digest,$(ECO1_RTL) $(SRC_SDC) $(SYNTH_INPUTS) $(TOP_BANK_LIB_SLOW),$(SYNTH_SETTINGS) $(MEMORY_LIBS))

$(ECO1_NETLIST): $(ECO1)/synth/inputs.sha256
	rm -rf $(ECO1)/synth/stages
	$(call synthesize,louver_src,$(ECO1_RTL),$(SRC_SDC),$(ECO1)/synth,louver_bank,$(MEMORY_LIBS) $(TOP_BANK_LIB_SLOW))

eco1-synth: $(ECO1_NETLIST)

# ECO on the top's routed database
# The ECO script changes a copy of the top's final database. The flow's final report and GDS merge
# then run on the result as on the top.
.PHONY: eco1-layout

# $(call eco1_layout,FOLDER,START RESULTS,START DIGEST,FLOW,TIMING VIEWS SLOW,TIMING VIEWS FAST)
define eco1_layout
$(1)/layout.sha256: $(3) $(2)/6_final.odb FORCE
	$$(call digest,$(3) $(2)/6_final.odb flow/eco/eco1.tcl flow/louver_src/global_route.tcl,eco1 layout)

$(1)/orfs/results/asap7/louver_src/base/6_1_fill.odb: $(1)/layout.sha256
	mkdir -p $$(@D) $(1)/orfs/reports/asap7/louver_src/base
	FLOW_HOME=$$(FLOW_HOME) LOUVER_FLOW_DIR=$$(ROOT)/flow/louver_src ECO_START_DB=$(2)/6_final.odb \
		ECO_RESULT_DB=$$@.new ECO_REPORTS=$(1)/orfs/reports/asap7/louver_src/base \
		$$(PNR_RUN) flow/eco/eco1.tcl > $(1)/eco1.log 2>&1 || (tail -30 $(1)/eco1.log; false)
	grep -E '^ECO:' $(1)/eco1.log
	cp $(2)/6_final.sdc $(1)/orfs/results/asap7/louver_src/base/6_1_fill.sdc
	mv $$@.new $$@

$(1)/orfs/results/asap7/louver_src/base/6_final.odb $(1)/orfs/results/asap7/louver_src/base/6_final.def \
		$(1)/orfs/results/asap7/louver_src/base/6_final.gds &: $(1)/orfs/results/asap7/louver_src/base/6_1_fill.odb
	$$($(4)) WORK_HOME=$(1)/orfs do-6_report do-gds

$(1)/final_def.sha256 $(1)/final_gds.sha256: $(1)/final_%.sha256: $(1)/orfs/results/asap7/louver_src/base/6_final.% FORCE
	$$(call digest,$(1)/orfs/results/asap7/louver_src/base/6_final.$$*,copy)

$(1)/final/louver_src.def $(1)/final/louver_src.gds: $(1)/final/louver_src.%: $(1)/final_%.sha256
	mkdir -p $$(@D)
	cp $(1)/orfs/results/asap7/louver_src/base/6_final.$$* $$@

$(1)/final/setup.rpt: $(1)/orfs/results/asap7/louver_src/base/6_final.odb
	mkdir -p $$(@D)
	STAGE_TREE=1 STAGE_EXTRACT=1 $$(call stage_report,$$<,$$(SRC_SDC),$$($(5)))

$(1)/final/hold.rpt: $(1)/orfs/results/asap7/louver_src/base/6_final.odb
	mkdir -p $$(@D)
	STAGE_TREE=1 STAGE_EXTRACT=1 $$(call stage_report,$$<,$$(SRC_SDC),$$($(6)))
endef
$(eval $(call eco1_layout,$(ECO1),$(TOP_RESULTS),$(TOP)/final.sha256,TOP_BACKEND_FLOW,TOP_LIBS_slow,TOP_LIBS_fast))

eco1-layout: $(ECO1_FINAL)/louver_src.def $(ECO1_FINAL)/louver_src.gds $(ECO1_FINAL)/setup.rpt $(ECO1_FINAL)/hold.rpt

# Changed registers and equivalence with the patched RTL
# The released cfg_regs, synthesized alone, against the patched module names the registers whose
# next state the ECO changes, and the inputs that show it. The ECO's cells were derived from that
# list. The ECO's netlist must then be equivalent to the whole patched RTL.
.PHONY: eco1-equiv eco1-derive
include $(TOOLS_DIR)/eco_cone.mk
ECO1_EQUIV := $(shell readlink -f $(BUILD))/equiv/eco1
ECO1_EQUIV_LIBS = $(STD_LIBS_SLOW) $(MEMORY_LIBS)
ECO1_MODULE_FILES := rtl/louver_pkg.sv rtl/cfg_regs.sv

$(ECO1)/changed_registers.txt: $(ECO1_SRC)/applied $(ECO1_MODULE_FILES) $(TOOLS_DIR)/eco_cone.mk $(TOOLS_DIR)/eco_cone.tcl
	$(call eco_cone,cfg_regs,$(ECO1_MODULE_FILES),$(ECO1_MODULE_FILES:%=$(ECO1_SRC)/%),$(ECO1_EQUIV)/cfg_regs,$@.new)
	mv $@.new $@

eco1-derive: $(ECO1)/changed_registers.txt
	cat $<

$(ECO1_EQUIV)/reference/ref.v: $(ECO1_SRC)/applied $(wildcard $(TOOLS_DIR)/equiv*)
	$(call equiv_reference,louver_src,$(ECO1_RTL),louver_bank,$(ECO1_EQUIV_LIBS),$(@D))

eco1-equiv: $(ECO1_EQUIV)/reference/ref.v $(ECO1_NETLIST) $(ECO1_RESULTS)/6_final.odb
	$(call equiv_inputs,$(ECO1_RESULTS)/6_final.odb $(ECO1)/synth/stages)
	rm -rf $(ECO1_EQUIV)/layout && mkdir -p $(ECO1_EQUIV)/layout/in
	cp $(ECO1_EQUIV)/reference/ref.v $(ECO1_EQUIV)/reference/ref.v.boxes $(ECO1_EQUIV)/layout/in/
	$(call equiv_netlist,$(ECO1_RESULTS)/6_final.odb,louver_bank,$(ECO1_EQUIV)/layout/in/net.v)
	$(call equiv_hints,$(ECO1)/synth/stages,louver_bank,$(ECO1_EQUIV)/layout/in)
	$(call equiv_check,$(ECO1_EQUIV)/layout,louver_src,$(ECO1_EQUIV_LIBS),core_clk fabric_clk,core_rst_n=0 fabric_rst_n=0,)

# Own checks on the ECO's layout
# Flat timing, the clock budget table and the cell shares take the top after ECO 1 by default. The
# scan shift runs on the ECO's final netlist, since its chains are the released ones.
.PHONY: eco1-checks eco1-scan

$(ECO1)/scan/louver_src.v: $(ECO1_RESULTS)/6_final.odb
	$(call scan_netlist,$<)

eco1-scan: $(ECO1)/scan/louver_src.v $(BUILD)/scan/louver_bank_b.v
	$(SCAN_CHECK) --top louver_src --netlist $< --partition $(BUILD)/scan/louver_bank_b.v --chains 33 \
		--clocks core_clk fabric_clk --sram-gates --work $(ECO1)/scan/top

eco1-checks: $(ECO1_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory flat-timing clock-budget level-shares eco1-scan eco1-equiv

# The derivation must refuse a module that the patch leaves unchanged.
.PHONY: eco1-derive-selftest eco1-derive-unchanged
eco1-derive-unchanged:
	$(call eco_cone,cfg_regs,$(ECO1_MODULE_FILES),$(ECO1_MODULE_FILES:%=$(ROOT)/%),$(ECO1_EQUIV)/unchanged,$(ECO1)/unchanged.txt)

eco1-derive-selftest:
	@mkdir -p $(ECO1)
	@if $(MAKE) --no-print-directory eco1-derive-unchanged > $(ECO1)/unchanged.log 2>&1; then \
		echo "FAIL  eco1-derive found changed registers in an unchanged module"; exit 1; \
	elif grep -qE '^FAIL  the released module is (EQUIVALENT|INCONCLUSIVE)' $(ECO1)/unchanged.txt; then \
		echo "pass  eco1-derive: $$(cut -c7-120 $(ECO1)/unchanged.txt)"; \
	else \
		tail -n 3 $(ECO1)/unchanged.log; echo "FAIL  eco1-derive failed, but not on an unchanged module"; exit 1; \
	fi

# The ECO must stop on a start database without global connection rules, whose new cells' supply
# pins would stay on no net.
.PHONY: eco1-selftest
ECO1_SELFTEST := $(ECO1)/selftest

eco1-selftest: $(TOP_RESULTS)/6_final.odb
	rm -rf $(ECO1_SELFTEST) && mkdir -p $(ECO1_SELFTEST)
	echo 'read_db $(TOP_RESULTS)/6_final.odb; clear_global_connect; write_db $(ECO1_SELFTEST)/start.odb' \
		> $(ECO1_SELFTEST)/start.tcl
	$(PNR_RUN) $(ECO1_SELFTEST)/start.tcl > $(ECO1_SELFTEST)/start.log 2>&1
	@if FLOW_HOME=$(FLOW_HOME) LOUVER_FLOW_DIR=$(ROOT)/flow/louver_src ECO_START_DB=$(ECO1_SELFTEST)/start.odb \
			ECO_RESULT_DB=$(ECO1_SELFTEST)/out.odb ECO_REPORTS=$(ECO1_SELFTEST) \
			$(PNR_RUN) flow/eco/eco1.tcl > $(ECO1_SELFTEST)/eco.log 2>&1; then \
		echo "FAIL  eco_supply: the ECO passed"; exit 1; \
	elif grep -qE 'ECO: [0-9]+ supply pins are on no net' $(ECO1_SELFTEST)/eco.log; then \
		echo "pass  eco_supply: $$(grep -m1 -oE 'ECO: [0-9]+ supply pins are on no net.*' $(ECO1_SELFTEST)/eco.log)"; \
	else \
		tail -n 3 $(ECO1_SELFTEST)/eco.log; echo "FAIL  eco_supply failed, but not on its check"; exit 1; \
	fi

# Picture of the ECO's cells and rerouted nets for the run record
.PHONY: eco1-picture
ECO1_IMAGE := $(ROOT)/doc/images/louver_src_eco1.png

$(ECO1_IMAGE): $(ECO1_FINAL)/louver_src.def flow/eco/eco1_image.tcl
	mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) BANK_LEF=$(BANK_B_LEF) LAYOUT_DEF=$< LAYOUT_IMAGE=$@ IMAGE_WIDTH=800 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/eco/eco1_image.tcl \
		> $(ECO1_FINAL)/image.log 2>&1 || (tail -20 $(ECO1_FINAL)/image.log; false)

eco1-picture: $(ECO1_IMAGE)
