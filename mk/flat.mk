# Checks across both levels: flat timing, the clock budget table and each level's cell shares

.PHONY: flat-timing clock-budget level-shares flat-selftest

FLAT := $(BUILD)/flat
# The partition is revision B; FLAT_BANK_DB and FLAT_BANK_CLOCKS on make's command line time another.
FLAT_BANK_DB ?= $(BANK_B_RESULTS)/6_final.odb
# The partition's own clock reports, from the same database
FLAT_BANK_CLOCKS ?= $(BANK_B_FINAL)
# The top is the one after ECO 1. FLAT and FLAT_TOP_DB on make's command line time another layout
# in a folder of its own.
FLAT_TOP_DB ?= $(ECO1_RESULTS)/6_final.odb
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(MEMORIES:%=$(PLATFORM_DIR)/lef/%.lef)
FLAT_LIBS_slow = $(STD_LIBS_SLOW) $(MEMORY_LIBS)
FLAT_LIBS_fast = $(STD_LIBS_FAST) $(MEMORY_LIBS)

# Limits
HOLD_AREA_LIMIT ?= 7
SLVT_LIMIT ?= 28
PIN_SPREAD_LIMIT ?= 20

# Each level's netlist and SPEF, written from its final database
# $(call flat_views,DATABASE,NAME)
define flat_views
	mkdir -p $(FLAT)
	FLOW_HOME=$(FLOW_HOME) STAGE_DB=$(1) VIEW_NETLIST=$(FLAT)/$(2).v VIEW_SPEF=$(FLAT)/$(2).spef \
		$(PNR_RUN) flow/flat/level_views.tcl > $(FLAT)/$(2)_views.log 2>&1 || (tail -20 $(FLAT)/$(2)_views.log; false)
endef

# Each database is digested with its name, so the views follow another layout's database too, even
# one older than the views already written. The top's digest also serves the hand-off's views of it.
FLAT_BANK_DIGEST := $(FLAT)/louver_bank_db.sha256
FLAT_TOP_DIGEST := $(FLAT)/louver_src_db.sha256

$(FLAT_BANK_DIGEST): $(FLAT_BANK_DB) FORCE
	$(call digest,$(FLAT_BANK_DB),database)

$(FLAT_TOP_DIGEST): $(FLAT_TOP_DB) FORCE
	$(call digest,$(FLAT_TOP_DB),database)

$(FLAT)/%_views.sha256: $(FLAT)/%_db.sha256 FORCE
	$(call digest,$(FLAT)/$*_db.sha256 flow/flat/level_views.tcl,views)

.SECONDARY: $(FLAT)/louver_bank_views.sha256 $(FLAT)/louver_src_views.sha256

$(FLAT)/louver_bank.v $(FLAT)/louver_bank.spef &: $(FLAT)/louver_bank_views.sha256
	$(call flat_views,$(FLAT_BANK_DB),louver_bank)

$(FLAT)/louver_src.v $(FLAT)/louver_src.spef &: $(FLAT)/louver_src_views.sha256
	$(call flat_views,$(FLAT_TOP_DB),louver_src)

FLAT_VIEWS := $(foreach level,louver_bank louver_src,$(FLAT)/$(level).v $(FLAT)/$(level).spef)

# One flat session at one mode and corner
# The session finds the partition instances in the top's netlist by their module and reads the
# bank's parasitics onto each of them.
# $(call flat_session,MODE,CORNER,BANK SPEF,TOP NETLIST,SDC,OUTPUT STEM)
# The report stays as a log until the session ends cleanly, and the summary is written last.
flat_session = mkdir -p $(dir $(6)) && rm -f $(6).sum $(6).clocks && \
	{ FLAT_LEFS='$(FLAT_LEFS)' CORNER_LIBS='$(FLAT_LIBS_$(2))' BANK_NETLIST=$(FLAT)/louver_bank.v \
	TOP_NETLIST=$(4) TOP_SPEF=$(FLAT)/louver_src.spef BANK_SPEF=$(3) \
	DESIGN_SDC=$(5) SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) FLAT_SUMMARY=$(6).sum \
	FLAT_CLOCKS=$(if $(filter func,$(1)),$(6).clocks) \
	$(PNR_RUN) flow/flat/flat_timing.tcl > $(6).log 2>&1 || { tail -20 $(6).log; false; }; } && \
	mv $(6).log $(6).rpt

# Every session reads the same files, so one digest serves them all.
$(FLAT)/timing.sha256: $(FLAT_VIEWS) FORCE
	$(call digest,$(FLAT_VIEWS) $(SRC_SDC) flow/flat/flat_timing.tcl flow/flat/path_clocks.tcl,flat timing)

$(FLAT)/timing_%.rpt: $(FLAT)/timing.sha256
	$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT)/louver_bank.spef,$(FLAT)/louver_src.v,$(ROOT)/$(SRC_SDC),$(FLAT)/timing_$*)

FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# Verdicts are rerun on every call, so a miss keeps failing.
# $(call flat_verdict,SUMMARY FILES,VERDICT FILE)
flat_verdict = FLAT_SUMMARIES='$(1)' FLAT_VERDICT=$(2) tclsh flow/flat/timing_verdict.tcl

flat-timing: $(FLAT_RUNS:%=$(FLAT)/timing_%.rpt)
	$(call flat_verdict,$(FLAT_RUNS:%=$(FLAT)/timing_%.sum),$(FLAT)/timing.rpt)

# Run stamps
# Reports name files under build/ wherever the build folder is. The layouts are rebuilt whenever
# what their stages read changes, so they stand for the last commit that changed any of it, marked
# when the checkout holds changes to it that are not committed.
build_name = $(patsubst $(ROOT)/%,%,$(patsubst $(BUILD)/%,build/%,$(1)))
LAYOUT_INPUTS = $(SRC_RTL) $(BANK_SDC) $(SRC_SDC) $(SYNTH_INPUTS) $(FLOW_SCRIPTS) $(BANK_FLOW_SCRIPTS) \
	flow/louver_bank/abstract.tcl flow/common/cts_repair.tcl tools/clock_tree.mk tools/router_settings.tcl \
	$(wildcard flow/louver_src/*.tcl flow/louver_src/*.mk) flow/power/recovery.tcl mk/bank_power.mk \
	flow/eco/eco1.tcl mk/eco.mk eco $(BANK_FLOW_SCRIPTS_B) mk/bank_b.mk rtl/revision_a
LAYOUT_COMMIT = $$(git -C $(ROOT) log -1 --format=%h -- $(LAYOUT_INPUTS) 2>/dev/null | grep . || echo none)$$(git \
	-C $(ROOT) diff --quiet HEAD -- $(LAYOUT_INPUTS) 2>/dev/null || printf %s -modified)

# Clock budget table
FLAT_RUN_NAME = the flat run in build/flat on $(call build_name,$(FLAT_TOP_DB)) and $(call build_name,$(FLAT_BANK_DB)), \
	layouts at commit $(LAYOUT_COMMIT), $$(date -u +%Y-%m-%d)

# $(call clock_budget,TABLE,MORE SETTINGS)
clock_budget = FLAT_CLOCKS='slow $(FLAT)/timing_func_slow.clocks fast $(FLAT)/timing_func_fast.clocks' \
	BANK_CLOCK_REPORTS='slow $(FLAT_BANK_CLOCKS)/clock_slow.rpt fast $(FLAT_BANK_CLOCKS)/clock_fast.rpt' \
	FLAT_RUN="$(FLAT_RUN_NAME)" BUDGET_TABLE=$(1) BANK_SDC=$(ROOT)/$(BANK_SDC) \
	PIN_SPREAD_LIMIT=$(PIN_SPREAD_LIMIT) $(2) tclsh flow/flat/clock_budget.tcl

clock-budget: $(FLAT)/timing_func_slow.rpt $(FLAT)/timing_func_fast.rpt $(FLAT_BANK_CLOCKS)/clock_slow.rpt \
		$(FLAT_BANK_CLOCKS)/clock_fast.rpt $(BANK_SDC)
	$(call clock_budget,$(FLAT)/clock_budget.rst)

# Hold-buffer area and SLVT share of each level
# $(call level_shares,DATABASE,LEVEL,MORE SETTINGS)
level_shares = LEVEL_NAME=$(2) STAGE_DB=$(1) HOLD_AREA_LIMIT=$(HOLD_AREA_LIMIT) SLVT_LIMIT=$(SLVT_LIMIT) $(3) \
	$(PNR_RUN) flow/flat/level_shares.tcl

level-shares: $(FLAT_BANK_DB) $(FLAT_TOP_DB)
	@mkdir -p $(FLAT)
	@status=0; for level in louver_bank:$(FLAT_BANK_DB) louver_src:$(FLAT_TOP_DB); do \
		$(call level_shares,$${level#*:},$${level%%:*}) > $(FLAT)/shares_$${level%%:*}.log 2>&1 || status=1; \
		grep -E '^(pass|FAIL) ' $(FLAT)/shares_$${level%%:*}.log || { tail -5 $(FLAT)/shares_$${level%%:*}.log; status=1; }; \
	done; exit $$status

# Bad inputs
# Each case must fail, and on the item that it breaks.
SELFTEST := $(FLAT)/selftest

# $(call expect_failure,CASE,PATTERN IN THE LOG,COMMAND)
define expect_failure
	@mkdir -p $(SELFTEST); log=$(SELFTEST)/$(1).log; \
	if ( $(3) ) > $$log 2>&1; then \
		echo "FAIL  $(1): the check passed on a bad input"; exit 1; \
	elif grep -qE '$(2)' $$log; then \
		echo "pass  $(1): $$(grep -m1 -E '$(2)' $$log | cut -c1-150)"; \
	else \
		tail -n 3 $$log; echo "FAIL  $(1): the check failed, but not on '$(2)'"; exit 1; \
	fi
endef

# A copy of the top's netlist without its last partition instance, and the bank's parasitics without
# their first 50 nets
SELFTEST_NETLIST := $(SELFTEST)/seven_partitions.v
SELFTEST_THIN_SPEF := $(SELFTEST)/thin.spef

flat-selftest: $(FLAT_VIEWS) $(FLAT)/timing_func_slow.rpt $(FLAT)/timing_func_fast.rpt
	@mkdir -p $(SELFTEST)
	head -n $$(( $$(wc -l < $(FLAT)/louver_bank.spef) / 2 )) $(FLAT)/louver_bank.spef > $(SELFTEST)/cut.spef
	awk '/^\*D_NET/ { nets++; drop = (nets <= 50) } !drop { print } /^\*END/ { drop = 0 }' $(FLAT)/louver_bank.spef \
		> $(SELFTEST_THIN_SPEF)
	awk '$$1 == "louver_bank" { last = NR } { line[NR] = $$0 } END { for (n = 1; n <= NR; n++) { \
		if (n == last) { dropping = 1 } if (!dropping) { print line[n] } if (dropping && line[n] ~ /\);/) { dropping = 0 } } }' \
		$(FLAT)/louver_src.v > $(SELFTEST_NETLIST)
	test $$(grep -c '^ *louver_bank ' $(SELFTEST_NETLIST)) -eq $$(( $$(grep -c '^ *louver_bank ' $(FLAT)/louver_src.v) - 1 ))
	sed 's/set core_period 833.3$$/set core_period 780.0/' $(SRC_SDC) > $(SELFTEST)/fast_clock.sdc
	grep -q 'core_period 780.0' $(SELFTEST)/fast_clock.sdc
	sed 's/ slow setup wns \([0-9.]*\) / slow setup wns -\1 /' $(FLAT)/timing_func_slow.sum > $(SELFTEST)/negative.sum
	{ cat $(FLAT)/timing_func_slow.sum; echo 'func slow setup slack unknown'; } > $(SELFTEST)/unparsed.sum
	grep -v ' boundary top through ' $(FLAT)/timing_func_slow.sum > $(SELFTEST)/boundary_missing.sum
	head -n 5 $(FLAT)/timing_func_slow.clocks > $(SELFTEST)/cut.clocks
	$(call expect_failure,partition_missing,FLW-0201,$(call flat_session,func,slow,$(FLAT)/louver_bank.spef,$(SELFTEST_NETLIST),$(ROOT)/$(SRC_SDC),$(SELFTEST)/partition_missing_run))
	$(call expect_failure,spef_nets_missing,FLW-0204,$(call flat_session,func,slow,$(SELFTEST_THIN_SPEF),$(FLAT)/louver_src.v,$(ROOT)/$(SRC_SDC),$(SELFTEST)/spef_nets_missing_run))
	$(call expect_failure,spef_cut,ERROR|FLW-0204,$(call flat_session,func,slow,$(SELFTEST)/cut.spef,$(FLAT)/louver_src.v,$(ROOT)/$(SRC_SDC),$(SELFTEST)/spef_cut_run))
	$(call expect_failure,netlist_missing,ERROR,$(call flat_session,func,slow,$(FLAT)/louver_bank.spef,$(SELFTEST)/none.v,$(ROOT)/$(SRC_SDC),$(SELFTEST)/netlist_missing_run))
	$(call expect_failure,setup_negative,^FAIL +func +slow +setup +-,$(call flat_session,func,slow,$(FLAT)/louver_bank.spef,$(FLAT)/louver_src.v,$(SELFTEST)/fast_clock.sdc,$(SELFTEST)/setup_negative_run) && $(call flat_verdict,$(SELFTEST)/setup_negative_run.sum,$(SELFTEST)/setup_negative.rpt))
	$(call expect_failure,summary_negative,^FAIL +func +slow +setup,$(call flat_verdict,$(SELFTEST)/negative.sum,$(SELFTEST)/negative.rpt))
	$(call expect_failure,summary_unparsed,^FAIL +unparsed line,$(call flat_verdict,$(SELFTEST)/unparsed.sum,$(SELFTEST)/unparsed.rpt))
	$(call expect_failure,summary_boundary_missing,^FAIL .* 32 boundary lines,$(call flat_verdict,$(SELFTEST)/boundary_missing.sum,$(SELFTEST)/boundary_missing.rpt))
	$(call expect_failure,summary_missing,^FAIL +no summary,$(call flat_verdict,$(SELFTEST)/none.sum,$(SELFTEST)/none.rpt))
	$(call expect_failure,pin_spread_limit,^FAIL +slow +Partition clock pins. spread,$(call clock_budget,$(SELFTEST)/pin_spread.rst,PIN_SPREAD_LIMIT=1))
	$(call expect_failure,clocks_cut,no top line|partitions at the,$(call clock_budget,$(SELFTEST)/cut.rst,FLAT_CLOCKS='slow $(SELFTEST)/cut.clocks fast $(FLAT)/timing_func_fast.clocks'))
	$(call expect_failure,hold_area_limit,^FAIL louver_bank hold buffers,$(call level_shares,$(FLAT_BANK_DB),louver_bank,HOLD_AREA_LIMIT=1))
	$(call expect_failure,slvt_limit,^FAIL louver_src SLVT,$(call level_shares,$(FLAT_TOP_DB),louver_src,SLVT_LIMIT=1))
