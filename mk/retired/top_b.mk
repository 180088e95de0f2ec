# The top at partition revision B (release 1.4)
# The Makefile doesn't include this file. The top is now laid out against partition revision B's
# abstract from the start, so no net of it needs routing again at the partition pins. These rules run
# at commit 16919ae (release 1.4), in mk/top_b.mk there, where TOP_B names build/louver_src_b.
# Its script stands in flow/top_b/, outside the released top's flow scripts, which the released
# top's stage digests read.
# The released top was routed against the released partition's abstract, and some of its wires and
# vias reach up to 0.4 um inside the partition outline at its pins, where revision B has wires of its
# own (run 012). This stage reads the released top's routed DEF with revision B's abstract and routes
# again every net with a wire inside a partition outline; cells, the clock tree and all other wires
# stay. The final report and the GDS merge then run on it with revision B's views, and ECO 1 of
# release 1.4 starts from it (mk/eco.mk). The released top in $(TOP) stays as it was.

.PHONY: top-b top-b-route

TOP_B_WORK := $(TOP_B)/orfs
TOP_B_REPORTS := $(TOP_B_WORK)/reports/asap7/louver_src/base

# The top's flow with revision B's abstract, timing views and GDS
TOP_B_FLOW = $(TOP_BACKEND_FLOW) WORK_HOME=$(TOP_B_WORK) BANK_LEF=$(BANK_B_LEF) BANK_LIB_SLOW=$(BANK_B_LIB_SLOW) \
	BANK_LIB_FAST=$(BANK_B_LIB_FAST) BANK_GDS=$(BANK_B_FINAL)/louver_bank.gds

TOP_B_LIBS_slow = $(STD_LIBS_SLOW) $(MEMORY_LIBS) $(BANK_B_LIB_SLOW)
TOP_B_LIBS_fast = $(STD_LIBS_FAST) $(MEMORY_LIBS) $(BANK_B_LIB_FAST)

$(TOP_B)/reroute.sha256: $(TOP)/final.sha256 $(TOP_RESULTS)/6_final.def $(BANK_B_LEF) FORCE
	$(call digest,$(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.sdc $(BANK_B_LEF) \
		flow/top_b/partition_reroute.tcl flow/louver_src/global_route.tcl,reroute $(TOOL_VERSIONS) $(THREADS))

$(TOP_B_RESULTS)/6_1_fill.odb: $(TOP_B)/reroute.sha256
	mkdir -p $(@D) $(TOP_B_REPORTS)
	FLOW_HOME=$(FLOW_HOME) LOUVER_FLOW_DIR=$(ROOT)/flow/louver_src START_DEF=$(TOP_RESULTS)/6_final.def \
		BANK_LEF=$(BANK_B_LEF) LOUVER_BANK_MASTER=louver_bank LOUVER_PARTITIONS=8 \
		REROUTE_REPORTS=$(TOP_B_REPORTS) REROUTE_RESULT_DB=$@.new \
		$(PNR_RUN) flow/top_b/partition_reroute.tcl > $(TOP_B)/reroute.log 2>&1 \
		|| (tail -30 $(TOP_B)/reroute.log; false)
	grep -E '^partition reroute:' $(TOP_B)/reroute.log
	@echo "router violations: $$(grep -c 'violation type' $(TOP_B_REPORTS)/partition_reroute_drc.rpt || true)"
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_B_RESULTS)/6_1_fill.sdc
	mv $@.new $@

top-b-route: $(TOP_B_RESULTS)/6_1_fill.odb

$(TOP_B_RESULTS)/6_final.odb $(TOP_B_RESULTS)/6_final.def $(TOP_B_RESULTS)/6_final.gds &: \
		$(TOP_B_RESULTS)/6_1_fill.odb $(BANK_B_FINAL)/louver_bank.gds
	$(TOP_B_FLOW) do-6_report do-gds
	cp $(TOP_B_RESULTS)/6_1_fill.sdc $(TOP_B_RESULTS)/6_final.sdc

TOP_B_FINAL_DIGESTS := $(TOP_B)/final_def.sha256 $(TOP_B)/final_gds.sha256

$(TOP_B_FINAL_DIGESTS): $(TOP_B)/final_%.sha256: $(TOP_B_RESULTS)/6_final.% FORCE
	$(call digest,$(TOP_B_RESULTS)/6_final.$*,copy)

$(TOP_B_FINAL)/louver_src.def $(TOP_B_FINAL)/louver_src.gds: $(TOP_B_FINAL)/louver_src.%: $(TOP_B)/final_%.sha256
	mkdir -p $(@D)
	cp $(TOP_B_RESULTS)/6_final.$* $@

$(TOP_B_FINAL)/setup.rpt: $(TOP_B_RESULTS)/6_final.odb
	mkdir -p $(@D)
	STAGE_TREE=1 STAGE_EXTRACT=1 $(call stage_report,$<,$(SRC_SDC),$(TOP_B_LIBS_slow))

$(TOP_B_FINAL)/hold.rpt: $(TOP_B_RESULTS)/6_final.odb
	mkdir -p $(@D)
	STAGE_TREE=1 STAGE_EXTRACT=1 $(call stage_report,$<,$(SRC_SDC),$(TOP_B_LIBS_fast))

top-b: $(TOP_B_FINAL)/louver_src.def $(TOP_B_FINAL)/louver_src.gds $(TOP_B_FINAL)/setup.rpt $(TOP_B_FINAL)/hold.rpt

# The stage and the ECO must stop on bad inputs: a partition count other than the floorplan's, and
# an ECO start database without global connection rules, whose new cells' supply pins stay on no
# net.
.PHONY: top-b-selftest
TOP_B_SELFTEST := $(TOP_B)/selftest

# $(call top_b_expect_failure,CASE,MESSAGE PATTERN,COMMAND)
define top_b_expect_failure
	@if $(3) > $(TOP_B_SELFTEST)/$(1).log 2>&1; then \
		echo "FAIL  $(1): the run passed"; exit 1; \
	elif grep -qE '$(2)' $(TOP_B_SELFTEST)/$(1).log; then \
		echo "pass  $(1): $$(grep -m1 -oE '$(2).*' $(TOP_B_SELFTEST)/$(1).log | cut -c1-100)"; \
	else \
		tail -n 3 $(TOP_B_SELFTEST)/$(1).log; echo "FAIL  $(1) failed, but not on its check"; exit 1; \
	fi
endef

# $(call top_b_reroute,DEF,PARTITIONS,CASE)
top_b_reroute = FLOW_HOME=$(FLOW_HOME) LOUVER_FLOW_DIR=$(ROOT)/flow/louver_src START_DEF=$(1) \
	BANK_LEF=$(BANK_B_LEF) LOUVER_BANK_MASTER=louver_bank LOUVER_PARTITIONS=$(2) \
	REROUTE_REPORTS=$(TOP_B_SELFTEST)/$(3) REROUTE_RESULT_DB=$(TOP_B_SELFTEST)/$(3)/out.odb \
	$(PNR_RUN) flow/top_b/partition_reroute.tcl

top-b-selftest: $(TOP_B_RESULTS)/6_final.odb
	rm -rf $(TOP_B_SELFTEST) && mkdir -p $(TOP_B_SELFTEST)/partitions $(TOP_B_SELFTEST)/eco
	$(call top_b_expect_failure,partitions,FLW-0191,$(call top_b_reroute,$(TOP_RESULTS)/6_final.def,7,partitions))
	echo 'read_db $(TOP_B_RESULTS)/6_final.odb; clear_global_connect; write_db $(TOP_B_SELFTEST)/eco/start.odb' \
		> $(TOP_B_SELFTEST)/eco/start.tcl
	$(PNR_RUN) $(TOP_B_SELFTEST)/eco/start.tcl > $(TOP_B_SELFTEST)/eco/start.log 2>&1
	$(call top_b_expect_failure,eco_supply,ECO: [0-9]+ supply pins are on no net,FLOW_HOME=$(FLOW_HOME) \
		LOUVER_FLOW_DIR=$(ROOT)/flow/louver_src ECO_START_DB=$(TOP_B_SELFTEST)/eco/start.odb \
		ECO_RESULT_DB=$(TOP_B_SELFTEST)/eco/out.odb ECO_REPORTS=$(TOP_B_SELFTEST)/eco $(PNR_RUN) flow/eco/eco1.tcl)
