# Reports across both levels for the hand-off: worst flat paths by class, and the apply loop's clocks

.PHONY: flat-paths clock-analysis analysis-selftest

# One session at a time, since each takes all the threads
.NOTPARALLEL: flat-paths clock-analysis analysis-selftest

# This file is read before the other includes, so targets and prerequisites use its own names. The
# flat views are made by their own rules, from each level's final database.
ANALYSIS := $(BUILD)/flat
ANALYSIS_BANK_DB ?= $(BANK_B_RESULTS)/6_final.odb
ANALYSIS_TOP_DB ?= $(ECO1_RESULTS)/6_final.odb
ANALYSIS_VIEWS := $(foreach level,louver_bank louver_src,$(ANALYSIS)/$(level).v $(ANALYSIS)/$(level).spef)
ANALYSIS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(MEMORIES:%=$(PLATFORM_DIR)/lef/%.lef)
ANALYSIS_LIBS_slow = $(STD_LIBS_SLOW) $(MEMORY_LIBS)
ANALYSIS_LIBS_fast = $(STD_LIBS_FAST) $(MEMORY_LIBS)

# The plan's eight bank instances
EXPECTED_PARTITIONS ?= 8

# build_name and LAYOUT_COMMIT come from flat.mk.
ANALYSIS_RUN_NAME = the final databases $(call build_name,$(ANALYSIS_TOP_DB)) and $(call build_name,$(ANALYSIS_BANK_DB)), \
	layouts at commit $(LAYOUT_COMMIT), $$(date -u +%Y-%m-%d)

# Both levels linked flat at one mode and corner
# $(call flat_analysis,MODE,CORNER,SCRIPT,MORE SETTINGS,LOG STEM)
flat_analysis = FLAT_LEFS='$(ANALYSIS_LEFS)' CORNER_LIBS='$(ANALYSIS_LIBS_$(2))' \
	BANK_NETLIST=$(ANALYSIS)/louver_bank.v TOP_NETLIST=$(ANALYSIS)/louver_src.v \
	TOP_SPEF=$(ANALYSIS)/louver_src.spef BANK_SPEF=$(ANALYSIS)/louver_bank.spef \
	DESIGN_SDC=$(ROOT)/$(SRC_SDC) SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) $(4) \
	$(PNR_RUN) $(3) > $(5).log 2>&1 || { tail -20 $(5).log; false; }

# Worst path of each class, setup at the slow corner and hold at the fast one
# A session's report stays a log until it ends cleanly, and its summary is written last.
FLAT_PATH_RUNS := func_slow func_fast shift_slow shift_fast
FLAT_PATH_SCRIPTS := flow/flat/flat_paths.tcl flow/flat/flat_load.tcl flow/flat/path_clocks.tcl

# Each group of sessions follows the content of what it reads.
$(ANALYSIS)/paths.sha256: $(ANALYSIS_VIEWS) FORCE
	$(call digest,$(ANALYSIS_VIEWS) $(SRC_SDC) $(FLAT_PATH_SCRIPTS),flat paths)

$(ANALYSIS)/paths_%.rpt: $(ANALYSIS)/paths.sha256
	rm -f $(ANALYSIS)/paths_$*.sum
	$(call flat_analysis,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),flow/flat/flat_paths.tcl, \
		FLAT_PATHS_SUMMARY=$(ANALYSIS)/paths_$*.sum,$(ANALYSIS)/paths_$*)
	mv $(ANALYSIS)/paths_$*.log $@

# $(call flat_paths_table,SUMMARY FILES,TABLE)
flat_paths_table = FLAT_PATH_SUMMARIES='$(1)' FLAT_PATHS_TABLE=$(2) FLAT_RUN="$(ANALYSIS_RUN_NAME)" \
	EXPECTED_PARTITIONS=$(EXPECTED_PARTITIONS) tclsh flow/flat/flat_paths_table.tcl

# The table is remade on every call, so a miss keeps failing.
flat-paths: $(FLAT_PATH_RUNS:%=$(ANALYSIS)/paths_%.rpt)
	$(call flat_paths_table,$(FLAT_PATH_RUNS:%=$(ANALYSIS)/paths_%.sum),$(ANALYSIS)/flat_paths.rst)

# Apply loop clocks, in the routed partition alone and in the flat run
# The SRAM masters are the macros that the RTL's wrappers hold.
BIN_SRAM := $(shell awk '$$2 == "u_macro" { print $$1 }' $(ROOT)/rtl/bin_sram.sv)
DEST_SRAM := $(shell awk '$$2 == "u_macro" { print $$1 }' $(ROOT)/rtl/dest_sram.sv)
CLOCK_ANALYSIS_SCRIPTS := flow/flat/clock_analysis.tcl flow/flat/flat_load.tcl flow/flat/path_clocks.tcl
CLOCK_ANALYSIS_RUNS := partition_slow partition_fast flat_slow flat_fast

# $(call clock_settings,SCOPE,CORNER)
clock_settings = ANALYSIS_SCOPE=$(1) BIN_SRAM=$(BIN_SRAM) DEST_SRAM=$(DEST_SRAM) \
	CLOCK_SUMMARY=$(ANALYSIS)/clocks_$(1)_$(2).sum CLOCK_SINKS=$(ANALYSIS)/clocks_$(1)_$(2).sinks

$(ANALYSIS)/clocks_partition.sha256: $(ANALYSIS_BANK_DB) FORCE
	$(call digest,$(ANALYSIS_BANK_DB) $(BANK_SDC) $(CLOCK_ANALYSIS_SCRIPTS),$(BIN_SRAM) $(DEST_SRAM))

$(ANALYSIS)/clocks_flat.sha256: $(ANALYSIS_VIEWS) FORCE
	$(call digest,$(ANALYSIS_VIEWS) $(SRC_SDC) $(CLOCK_ANALYSIS_SCRIPTS),$(BIN_SRAM) $(DEST_SRAM))

$(ANALYSIS)/partition_places.sha256: $(ANALYSIS_TOP_DB) FORCE
	$(call digest,$(ANALYSIS_TOP_DB) flow/flat/partition_places.tcl,partition places)

# The partition alone, extracted in its session as its own clock report does
$(ANALYSIS)/clocks_partition_%.rpt: $(ANALYSIS)/clocks_partition.sha256
	@mkdir -p $(ANALYSIS)
	rm -f $(ANALYSIS)/clocks_partition_$*.sum
	FLOW_HOME=$(FLOW_HOME) STAGE_DB=$(ANALYSIS_BANK_DB) CORNER_LIBS='$(ANALYSIS_LIBS_$*)' \
		DESIGN_SDC=$(ROOT)/$(BANK_SDC) SIGNOFF_MODE=func FLAT_CORNER=$* \
		ANALYSIS_SPEF=$(ANALYSIS)/clocks_partition_$*.spef $(call clock_settings,partition,$*) \
		$(PNR_RUN) flow/flat/clock_analysis.tcl > $(ANALYSIS)/clocks_partition_$*.log 2>&1 \
		|| { tail -20 $(ANALYSIS)/clocks_partition_$*.log; false; }
	mv $(ANALYSIS)/clocks_partition_$*.log $@

$(ANALYSIS)/clocks_flat_%.rpt: $(ANALYSIS)/clocks_flat.sha256
	rm -f $(ANALYSIS)/clocks_flat_$*.sum
	$(call flat_analysis,func,$*,flow/flat/clock_analysis.tcl,$(call clock_settings,flat,$*),$(ANALYSIS)/clocks_flat_$*)
	mv $(ANALYSIS)/clocks_flat_$*.log $@

$(ANALYSIS)/partition_places.txt: $(ANALYSIS)/partition_places.sha256
	@mkdir -p $(ANALYSIS)
	STAGE_DB=$(ANALYSIS_TOP_DB) PARTITION_PLACES=$@ $(PNR_RUN) flow/flat/partition_places.tcl > $(ANALYSIS)/partition_places.log 2>&1 \
		|| { tail -20 $(ANALYSIS)/partition_places.log; rm -f $@; false; }

# $(call clock_analysis_table,SUMMARY FILES,PLACES,TABLE)
clock_analysis_table = CLOCK_SUMMARIES='$(1)' PARTITION_PLACES=$(2) CLOCK_TABLE=$(3) \
	FLAT_RUN="$(ANALYSIS_RUN_NAME)" EXPECTED_PARTITIONS=$(EXPECTED_PARTITIONS) tclsh flow/flat/clock_analysis_table.tcl

clock-analysis: $(CLOCK_ANALYSIS_RUNS:%=$(ANALYSIS)/clocks_%.rpt) $(ANALYSIS)/partition_places.txt
	$(call clock_analysis_table,$(CLOCK_ANALYSIS_RUNS:%=$(ANALYSIS)/clocks_%.sum),$(ANALYSIS)/partition_places.txt,$(ANALYSIS)/clock_analysis.rst)

# Bad inputs
# Each case must fail, and on the item that it breaks.
ANALYSIS_SELFTEST := $(ANALYSIS)/analysis_selftest
ANALYSIS_COMMA := ,

# $(call analysis_expect_failure,CASE,PATTERN IN THE LOG,COMMAND)
define analysis_expect_failure
	@mkdir -p $(ANALYSIS_SELFTEST); log=$(ANALYSIS_SELFTEST)/$(1).log; \
	if ( $(3) ) > $$log 2>&1; then \
		echo "FAIL  $(1): the check passed on a bad input"; exit 1; \
	elif grep -qE '$(2)' $$log; then \
		echo "pass  $(1): $$(grep -m1 -E '$(2)' $$log | cut -c1-150)"; \
	else \
		tail -n 3 $$log; echo "FAIL  $(1): the check failed, but not on '$(2)'"; exit 1; \
	fi
endef

PATH_SUMMARIES := $(FLAT_PATH_RUNS:%=$(ANALYSIS)/paths_%.sum)
CLOCK_SUMMARIES := $(CLOCK_ANALYSIS_RUNS:%=$(ANALYSIS)/clocks_%.sum)
SELFTEST_PATHS = $(filter-out %/paths_func_slow.sum,$(PATH_SUMMARIES)) $(ANALYSIS_SELFTEST)/paths_func_slow.sum
SELFTEST_CLOCKS = $(filter-out %/clocks_partition_fast.sum,$(CLOCK_SUMMARIES)) $(ANALYSIS_SELFTEST)/clocks_partition_fast.sum

# $(call selftest_paths,EDIT): the func slow summary, edited
selftest_paths = $(1) $(ANALYSIS)/paths_func_slow.sum > $(ANALYSIS_SELFTEST)/paths_func_slow.sum && \
	$(call flat_paths_table,$(SELFTEST_PATHS),$(ANALYSIS_SELFTEST)/flat_paths.rst)
# $(call selftest_clocks,EDIT): the partition fast summary, edited
selftest_clocks = $(1) $(ANALYSIS)/clocks_partition_fast.sum > $(ANALYSIS_SELFTEST)/clocks_partition_fast.sum && \
	$(call clock_analysis_table,$(SELFTEST_CLOCKS),$(ANALYSIS)/partition_places.txt,$(ANALYSIS_SELFTEST)/clock_analysis.rst)

analysis-selftest: $(FLAT_PATH_RUNS:%=$(ANALYSIS)/paths_%.rpt) $(CLOCK_ANALYSIS_RUNS:%=$(ANALYSIS)/clocks_%.rpt) \
		$(ANALYSIS)/partition_places.txt
	@mkdir -p $(ANALYSIS_SELFTEST)
	awk '/^\*D_NET/ { nets++; drop = (nets <= 50) } !drop { print } /^\*END/ { drop = 0 }' $(ANALYSIS)/louver_bank.spef \
		> $(ANALYSIS_SELFTEST)/thin.spef
	$(call analysis_expect_failure,paths_summary_missing,^FAIL +no summary,$(call flat_paths_table,$(filter-out %/paths_shift_fast.sum,$(PATH_SUMMARIES)) $(ANALYSIS_SELFTEST)/none.sum,$(ANALYSIS_SELFTEST)/flat_paths.rst))
	$(call analysis_expect_failure,paths_unparsed,^FAIL +unparsed line,$(call selftest_paths,sed '$$a class top mode func corner slow check setup path' ))
	$(call analysis_expect_failure,paths_class_missing,^FAIL +class u_bank0 missing,$(call selftest_paths,grep -v '^class u_bank0 '))
	$(call analysis_expect_failure,paths_negative,^FAIL +negative slack,$(call selftest_paths,sed '2s/ slack \([0-9]\)/ slack -\1/'))
	$(call analysis_expect_failure,paths_partition_count,^FAIL .*partitions. not 7,$(subst EXPECTED_PARTITIONS=$(EXPECTED_PARTITIONS),EXPECTED_PARTITIONS=7,$(call flat_paths_table,$(PATH_SUMMARIES),$(ANALYSIS_SELFTEST)/flat_paths.rst)))
	$(call analysis_expect_failure,clocks_session_missing,^FAIL +no flat fast session,$(call clock_analysis_table,$(filter-out %/clocks_flat_fast.sum,$(CLOCK_SUMMARIES)),$(ANALYSIS)/partition_places.txt,$(ANALYSIS_SELFTEST)/clock_analysis.rst))
	$(call analysis_expect_failure,clocks_unparsed,^FAIL +unparsed line,$(call selftest_clocks,sed '$$a kind segment context alone'))
	$(call analysis_expect_failure,clocks_segment_missing,^FAIL .*0 segment lines,$(call selftest_clocks,grep -v 'segment {A4 word select} check hold'))
	$(call analysis_expect_failure,clocks_negative,^FAIL +negative hold slack,$(call selftest_clocks,sed '0$(ANALYSIS_COMMA)/check hold .* slack [0-9]/s/\(check hold .* slack \)\([0-9]\)/\1-\2/'))
	$(call analysis_expect_failure,clocks_places_missing,^FAIL +no partition places,$(call clock_analysis_table,$(CLOCK_SUMMARIES),$(ANALYSIS_SELFTEST)/none.txt,$(ANALYSIS_SELFTEST)/clock_analysis.rst))
	$(call analysis_expect_failure,clocks_master_missing,FLW-0262,rm -f $(ANALYSIS_SELFTEST)/master.sum && FLOW_HOME=$(FLOW_HOME) STAGE_DB=$(ANALYSIS_BANK_DB) CORNER_LIBS='$(ANALYSIS_LIBS_slow)' DESIGN_SDC=$(ROOT)/$(BANK_SDC) SIGNOFF_MODE=func FLAT_CORNER=slow ANALYSIS_SPEF=$(ANALYSIS_SELFTEST)/master.spef ANALYSIS_SCOPE=partition BIN_SRAM=$(BIN_SRAM) DEST_SRAM=no_such_macro CLOCK_SUMMARY=$(ANALYSIS_SELFTEST)/master.sum CLOCK_SINKS=$(ANALYSIS_SELFTEST)/master.sinks $(PNR_RUN) flow/flat/clock_analysis.tcl)
	$(call analysis_expect_failure,paths_parasitics_missing,FLW-0234,rm -f $(ANALYSIS_SELFTEST)/thin.sum && $(subst BANK_SPEF=$(ANALYSIS)/louver_bank.spef,BANK_SPEF=$(ANALYSIS_SELFTEST)/thin.spef,$(call flat_analysis,func,slow,flow/flat/flat_paths.tcl,FLAT_PATHS_SUMMARY=$(ANALYSIS_SELFTEST)/thin.sum,$(ANALYSIS_SELFTEST)/paths_parasitics_missing_run)))
