# Top level back end: clock tree, routing, final layout and its picture

.PHONY: top-cts top-grt top-route top-final top-picture

TOP_REPORTS := $(TOP)/orfs/reports/asap7/louver_src/base
TOP_LOGS := $(TOP)/orfs/logs/asap7/louver_src/base
TOP_FINAL := $(TOP)/final
TOP_IMAGE := $(ROOT)/doc/images/louver_src.png
TOP_BANK_GDS := $(BANK_B_FINAL)/louver_bank.gds
TOP_ROUTER_SETTINGS := $(TOOLS_DIR)/router_settings.tcl

# The GDS merge takes the bank's routed layout, which the final stage waits for.
TOP_BACKEND_FLOW = $(TOP_FLOW) LOUVER_ROUTER_SETTINGS=$(TOP_ROUTER_SETTINGS) BANK_GDS=$(TOP_BANK_GDS)

TOP_LIBS_slow = $(STD_LIBS_SLOW) $(MEMORY_LIBS) $(TOP_BANK_LIB_SLOW)
TOP_LIBS_fast = $(STD_LIBS_FAST) $(MEMORY_LIBS) $(TOP_BANK_LIB_FAST)
TOP_LIBS_typical = $(STD_LIBS_TYPICAL) $(MEMORY_LIBS) $(TOP_BANK_LIB_TYPICAL)
TOP_VIEW_slow = $(TOP_BANK_LIB_SLOW)
TOP_VIEW_fast = $(TOP_BANK_LIB_FAST)
TOP_VIEW_typical = $(TOP_BANK_LIB_TYPICAL)

# $(call top_clock_report,DATABASE,CORNER,EXTRACT): insertion delay to each partition clock pin and to
# the spine's flops, the skew over both levels and the worst slacks at one corner
define top_clock_report
	FLOW_HOME=$(FLOW_HOME) LOUVER_FLOW_DIR=$(ROOT)/flow/louver_src STAGE_DB=$(1) DESIGN_SDC=$(ROOT)/$(SRC_SDC) \
		CORNER_LIBS='$(TOP_LIBS_$(2))' VIEW_LIB=$(TOP_VIEW_$(2)) STAGE_EXTRACT=$(3) \
		$(PNR_RUN) flow/louver_src/clock_report.tcl > $@.log 2>&1 || (tail -20 $@.log; false)
	mv $@.log $@
	grep -E '^(partition pins|partition sinks|spine|skew|latest|fabric|worst|tns)' $@
endef

# Every flow script and setting is in the floorplan's digest already, so each later stage's digest
# follows the one before it and adds what only it reads.

# Clock tree and timing repair
$(TOP)/cts.sha256: $(TOP)/place.sha256 FORCE
	$(call digest,$(TOP)/place.sha256 $(TOP_ROUTER_SETTINGS) $(BANK_SDC),cts)

$(TOP_RESULTS)/4_cts.odb: $(TOP)/cts.sha256 $(TOP_RESULTS)/3_place.odb
	$(TOP_BACKEND_FLOW) do-cts

$(TOP)/cts.rpt: $(TOP_RESULTS)/4_cts.odb
	STAGE_TREE=1 $(call stage_report,$<,$(SRC_SDC),$(TOP_LIBS_slow))

$(TOP)/cts_hold.rpt: $(TOP_RESULTS)/4_cts.odb
	STAGE_TREE=1 $(call stage_report,$<,$(SRC_SDC),$(TOP_LIBS_fast))

$(TOP)/cts_clock_%.rpt: $(TOP_RESULTS)/4_cts.odb flow/louver_src/clock_report.tcl
	$(call top_clock_report,$<,$*,0)

top-cts: $(TOP_RESULTS)/4_cts.odb $(TOP)/cts.rpt $(TOP)/cts_hold.rpt $(TOP)/cts_clock_slow.rpt \
	$(TOP)/cts_clock_fast.rpt

# Global routing with its repair
# The flow stops here when global routing overflows.
$(TOP)/grt.sha256: $(TOP)/cts.sha256 FORCE
	$(call digest,$(TOP)/cts.sha256,grt)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP)/grt.sha256 $(TOP_RESULTS)/4_cts.odb
	$(TOP_BACKEND_FLOW) do-grt
	@grep -A12 'GRT-0096' $(TOP_LOGS)/5_1_grt.log | grep -E '^(M[0-9]|Total)' || true

top-grt: $(TOP_RESULTS)/5_1_grt.odb

# Detailed routing and fill
$(TOP)/route.sha256: $(TOP)/grt.sha256 FORCE
	$(call digest,$(TOP)/grt.sha256,route)

$(TOP_RESULTS)/5_route.odb: $(TOP)/route.sha256 $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_BACKEND_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@echo "router violations: $$(grep -c 'violation type' $(TOP_REPORTS)/5_route_drc.rpt || true)"

$(TOP)/route.rpt: $(TOP_RESULTS)/5_route.odb
	STAGE_TREE=1 STAGE_EXTRACT=1 $(call stage_report,$<,$(SRC_SDC),$(TOP_LIBS_slow))

top-route: $(TOP_RESULTS)/5_route.odb $(TOP)/route.rpt

# Final database, DEF and GDS, at the paths that sign-off reads
# The bank's GDS is built first, because the merge leaves the partitions as empty cells when it finds
# none, and the top's GDS would then stand until the next call.
$(TOP)/final.sha256: $(TOP)/route.sha256 $(TOP_BANK_GDS) FORCE
	$(call digest,$(TOP)/route.sha256 $(TOP_BANK_GDS),final)

$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.gds &: $(TOP)/final.sha256 \
		$(TOP_RESULTS)/5_route.odb
	$(TOP_BACKEND_FLOW) do-finish do-gds

TOP_FINAL_DIGESTS := $(TOP)/final_def.sha256 $(TOP)/final_gds.sha256

$(TOP_FINAL_DIGESTS): $(TOP)/final_%.sha256: $(TOP_RESULTS)/6_final.% FORCE
	$(call digest,$(TOP_RESULTS)/6_final.$*,copy)

$(TOP_FINAL)/louver_src.def $(TOP_FINAL)/louver_src.gds: $(TOP_FINAL)/louver_src.%: $(TOP)/final_%.sha256
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.$* $@

$(TOP_FINAL)/setup.rpt: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(@D)
	STAGE_TREE=1 STAGE_EXTRACT=1 $(call stage_report,$<,$(SRC_SDC),$(TOP_LIBS_slow))

$(TOP_FINAL)/hold.rpt: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(@D)
	STAGE_TREE=1 STAGE_EXTRACT=1 $(call stage_report,$<,$(SRC_SDC),$(TOP_LIBS_fast))

$(TOP_FINAL)/clock_%.rpt: $(TOP_RESULTS)/6_final.odb flow/louver_src/clock_report.tcl
	mkdir -p $(@D)
	$(call top_clock_report,$<,$*,1)

top-final: $(TOP_FINAL)/louver_src.def $(TOP_FINAL)/louver_src.gds $(TOP_FINAL)/setup.rpt $(TOP_FINAL)/hold.rpt \
	$(TOP_FINAL)/clock_slow.rpt $(TOP_FINAL)/clock_fast.rpt $(TOP_FINAL)/clock_typical.rpt

# Picture of the routed top for the README
$(TOP_IMAGE): $(TOP_FINAL)/louver_src.def flow/louver_src/layout_image.tcl
	mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) BANK_LEF=$(TOP_BANK_LEF) LAYOUT_DEF=$< LAYOUT_IMAGE=$@ IMAGE_WIDTH=600 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/louver_src/layout_image.tcl \
		> $(TOP_FINAL)/image.log 2>&1 || (tail -20 $(TOP_FINAL)/image.log; false)

top-picture: $(TOP_IMAGE)

# Feed points of the supply bumps for the IR-drop run, from the routed grid
BUMP_SOURCES := signoff/louver_src.bumps.toml

.PHONY: bump-sources bump-sources-check
bump-sources: $(TOP_FINAL)/louver_src.def
	python3 flow/louver_src/bump_sources.py $< $(BUMP_SOURCES)

# The committed list must match the grid that the flow builds now
bump-sources-check: $(TOP_FINAL)/louver_src.def
	python3 flow/louver_src/bump_sources.py $< $(TOP_FINAL)/bumps.toml
	diff -q $(TOP_FINAL)/bumps.toml $(BUMP_SOURCES) || \
		(echo "bump sources: $(BUMP_SOURCES) does not match the routed grid; run make bump-sources"; false)

# The check must refuse a list that is one point off
.PHONY: bump-sources-selftest
bump-sources-selftest: $(TOP_FINAL)/louver_src.def
	sed '0,/"M9", /s/"M9", \([0-9.]*\), /"M9", 1\1, /' $(BUMP_SOURCES) > $(TOP_FINAL)/bumps_bad.toml
	! $(MAKE) --no-print-directory bump-sources-check BUMP_SOURCES=$(TOP_FINAL)/bumps_bad.toml
