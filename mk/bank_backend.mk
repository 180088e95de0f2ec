# Bank partition back end: clock tree, routing, final layout and its picture

.PHONY: bank-cts bank-grt bank-route bank-final bank-picture

include $(TOOLS_DIR)/clock_tree.mk

BANK_REPORTS := $(BANK)/orfs/reports/asap7/louver_bank/base
BANK_FINAL := $(BANK)/final
BANK_IMAGE := $(ROOT)/doc/images/louver_bank.png
OPENROAD ?= openroad

BANK_LIBS_slow = $(STD_LIBS_SLOW) $(MEMORY_LIBS)
BANK_LIBS_fast = $(STD_LIBS_FAST) $(MEMORY_LIBS)
BANK_LIBS_typical = $(STD_LIBS_TYPICAL) $(MEMORY_LIBS)

# $(call clock_report,DATABASE,CORNER,EXTRACT): insertion delay, skew, clock-pin slew and slack at one corner
define clock_report
	FLOW_HOME=$(FLOW_HOME) STAGE_DB=$(1) DESIGN_SDC=$(ROOT)/$(BANK_SDC) CORNER_LIBS='$(BANK_LIBS_$(2))' \
		STAGE_EXTRACT=$(3) $(PNR_RUN) flow/common/clock_report.tcl > $@.log 2>&1 || (tail -20 $@.log; false)
	mv $@.log $@
	grep -E '^(insertion|slew|sram|skew|worst|tns)' $@
endef

# Each stage's digest follows the one before it and adds the hooks of its own that the floorplan's
# digest leaves out. Reports of the layout stages follow their scripts by date, while the final
# layout's copies and clock reports, which the top, the hand-off and the clock budget read, follow
# their inputs' content.

# Clock tree and timing repair
$(BANK)/cts.sha256: $(BANK)/place.sha256 FORCE
	$(call digest,$(BANK)/place.sha256 flow/common/cts_repair.tcl tools/clock_tree.mk,cts)

$(BANK_RESULTS)/4_cts.odb: $(BANK)/cts.sha256 $(BANK_RESULTS)/3_place.odb
	$(BANK_FLOW) LOUVER_TREE_OPTIONS='$(PNR_TREE_OPTIONS)' do-cts

$(BANK)/cts.rpt: $(BANK_RESULTS)/4_cts.odb flow/common/stage_report.tcl
	STAGE_TREE=1 $(call stage_report,$<,$(BANK_SDC),$(BANK_LIBS_slow))

$(BANK)/cts_clock_%.rpt: $(BANK_RESULTS)/4_cts.odb flow/common/clock_report.tcl
	$(call clock_report,$<,$*,0)

# Setup and hold into the SRAM pins and into the enables of the SRAM clock gates, on the tree's
# database before routing
$(BANK)/cts_sram_%.rpt: $(BANK_RESULTS)/4_cts.odb flow/common/sram_pin_slack.tcl
	FLOW_HOME=$(FLOW_HOME) STAGE_DB=$< DESIGN_SDC=$(ROOT)/$(BANK_SDC) CORNER_LIBS='$(BANK_LIBS_$*)' \
		STAGE_EXTRACT=0 $(PNR_RUN) flow/common/sram_pin_slack.tcl > $@.log 2>&1 || (tail -20 $@.log; false)
	mv $@.log $@
	grep -E '^sram' $@

bank-cts: $(BANK_RESULTS)/4_cts.odb $(BANK)/cts.rpt $(BANK)/cts_clock_slow.rpt $(BANK)/cts_clock_fast.rpt \
	$(BANK)/cts_clock_typical.rpt $(BANK)/cts_sram_slow.rpt $(BANK)/cts_sram_fast.rpt

# Global routing with its repair
# The flow stops here when global routing overflows.
$(BANK)/grt.sha256: $(BANK)/cts.sha256 FORCE
	$(call digest,$(BANK)/cts.sha256,grt)

$(BANK_RESULTS)/5_1_grt.odb: $(BANK)/grt.sha256 $(BANK_RESULTS)/4_cts.odb
	$(BANK_FLOW) do-grt

bank-grt: $(BANK_RESULTS)/5_1_grt.odb

# Detailed routing and fill
$(BANK)/route.sha256: $(BANK)/grt.sha256 FORCE
	$(call digest,$(BANK)/grt.sha256,route)

$(BANK_RESULTS)/5_route.odb: $(BANK)/route.sha256 $(BANK_RESULTS)/5_1_grt.odb
	$(BANK_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@echo "router violations: $$(grep -c 'violation type' $(BANK_REPORTS)/5_route_drc.rpt || true)"

$(BANK)/route.rpt: $(BANK_RESULTS)/5_route.odb flow/common/stage_report.tcl
	STAGE_TREE=1 STAGE_EXTRACT=1 $(call stage_report,$<,$(BANK_SDC),$(BANK_LIBS_slow))

bank-route: $(BANK_RESULTS)/5_route.odb $(BANK)/route.rpt

# Final database, DEF and GDS, at the paths that sign-off reads
$(BANK)/final.sha256: $(BANK)/route.sha256 FORCE
	$(call digest,$(BANK)/route.sha256,final)

$(BANK_RESULTS)/6_final.odb $(BANK_RESULTS)/6_final.def $(BANK_RESULTS)/6_final.gds &: $(BANK)/final.sha256 \
		$(BANK_RESULTS)/5_route.odb
	$(BANK_FLOW) do-finish do-gds

BANK_FINAL_DIGESTS := $(BANK)/final_def.sha256 $(BANK)/final_gds.sha256

$(BANK_FINAL_DIGESTS): $(BANK)/final_%.sha256: $(BANK_RESULTS)/6_final.% FORCE
	$(call digest,$(BANK_RESULTS)/6_final.$*,copy)

$(BANK_FINAL)/louver_bank.def $(BANK_FINAL)/louver_bank.gds: $(BANK_FINAL)/louver_bank.%: $(BANK)/final_%.sha256
	mkdir -p $(@D)
	cp $(BANK_RESULTS)/6_final.$* $@

$(BANK_FINAL)/setup.rpt: $(BANK_RESULTS)/6_final.odb flow/common/stage_report.tcl
	mkdir -p $(@D)
	STAGE_TREE=1 STAGE_EXTRACT=1 $(call stage_report,$<,$(BANK_SDC),$(BANK_LIBS_slow))

$(BANK_FINAL)/hold.rpt: $(BANK_RESULTS)/6_final.odb flow/common/stage_report.tcl
	mkdir -p $(@D)
	STAGE_TREE=1 STAGE_EXTRACT=1 $(call stage_report,$<,$(BANK_SDC),$(BANK_LIBS_fast))

$(BANK)/final_clock.sha256: $(BANK_RESULTS)/6_final.odb FORCE
	$(call digest,$(BANK_RESULTS)/6_final.odb $(BANK_SDC) flow/common/clock_report.tcl,clock report)

$(BANK_FINAL)/clock_%.rpt: $(BANK)/final_clock.sha256
	mkdir -p $(@D)
	$(call clock_report,$(BANK_RESULTS)/6_final.odb,$*,1)

bank-final: $(BANK_FINAL)/louver_bank.def $(BANK_FINAL)/louver_bank.gds $(BANK_FINAL)/setup.rpt \
	$(BANK_FINAL)/hold.rpt $(BANK_FINAL)/clock_slow.rpt $(BANK_FINAL)/clock_fast.rpt \
	$(BANK_FINAL)/clock_typical.rpt

# Picture of the routed bank for the README
$(BANK_IMAGE): $(BANK_FINAL)/louver_bank.def flow/common/layout_image.tcl
	mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$< LAYOUT_IMAGE=$@ IMAGE_WIDTH=400 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -no_splash -exit flow/common/layout_image.tcl > $(BANK_FINAL)/image.log 2>&1 \
		|| (tail -20 $(BANK_FINAL)/image.log; false)

bank-picture: $(BANK_IMAGE)
