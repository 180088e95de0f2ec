# The partition's resolved SDCs against its own SDC and against the slack of its sign-off run

.PHONY: handoff-sdc-check handoff-sdc-selftest handoff-sdc-signoff handoff-sdc-signoff-selftest bank-slack-excerpt

# The sign-off run's figures are committed as a table in runs/, since its report stays in the
# build folder where it ran. bank-slack-excerpt writes that table again from the report.
BANK_SIGNOFF_RUN := 012
BANK_SIGNOFF := $(BUILD)/signoff/louver_bank
BANK_SIGNOFF_REPORT := $(BANK_SIGNOFF)/report.json
BANK_SIGNOFF_PARASITICS := $(BANK_SIGNOFF)/parasitics
BANK_SIGNOFF_LAYOUT := $(BANK_B_FINAL)/louver_bank.def
BANK_SLACK_EXCERPT := runs/louver_bank_slack.rst
SDC_SLACKS := python3 flow/handoff/sdc_slacks.py
SDC_TOLERANCE := 1.0

bank-slack-excerpt:
	$(SDC_SLACKS) excerpt --report $(BANK_SIGNOFF_REPORT) --report-name $(call build_name,$(BANK_SIGNOFF_REPORT)) \
		--run $(BANK_SIGNOFF_RUN) --level louver_bank > $(BANK_SLACK_EXCERPT).new
	mv $(BANK_SLACK_EXCERPT).new $(BANK_SLACK_EXCERPT)
	cat $(BANK_SLACK_EXCERPT)

# The routed partition timed with one resolved SDC at one corner, and with the partition's own SDC
# in the same session where one is given
# $(call sdc_slack,MODE,CORNER,RESOLVED SDC,SPEF,OWN SDC OR NOTHING,OUTPUT STEM)
sdc_slack = mkdir -p $(dir $(6)) && rm -f $(6).slack && \
	{ STAGE_LEFS='$(FLAT_LEFS)' CORNER_LIBS='$(BANK_LIBS_$(2))' STAGE_DEF=$(BANK_B_FINAL)/louver_bank.def STAGE_SPEF=$(4) \
	VIEW_SDC=$(3) DESIGN_SDC=$(5) SIGNOFF_MODE=$(1) SLACK_CORNER=$(2) SLACK_FIGURES=$(6).slack \
	$(HANDOFF_STA_RUN) flow/handoff/sdc_slack.tcl > $(6).log 2>&1 || { tail -20 $(6).log; false; }; }

sdc_mode = $(word 1,$(subst _, ,$(1)))
sdc_corner = $(word 2,$(subst _, ,$(1)))
SDC_SLACK_INPUTS := $(BANK_B_FINAL)/louver_bank.def flow/handoff/sdc_slack.tcl

# $(call sdc_compare,SESSION FIGURES,MORE OPTIONS)
sdc_compare = $(SDC_SLACKS) compare --tolerance $(SDC_TOLERANCE) $(2) $(1)

# Against the partition's own SDC
# Each mode and corner is one session on the parasitics that the SDCs were resolved on, with the
# resolved SDC in one scene and constraints/louver_bank.sdc, through the sign-off command's helper,
# in the other.
SDC_CHECK := $(HANDOFF_WORK)/sdc_check
SDC_CHECK_FIGURES := $(HANDOFF_BANK_SDC_RUNS:%=$(SDC_CHECK)/louver_bank_%.slack)

$(SDC_CHECK_FIGURES): $(SDC_CHECK)/louver_bank_%.slack: $(HANDOFF)/louver_bank/louver_bank_%.sdc $(BANK_SDC) $(HANDOFF_BANK_RC) \
		$(SDC_SLACK_INPUTS)
	$(call sdc_slack,$(call sdc_mode,$*),$(call sdc_corner,$*),$<,$(HANDOFF_BANK_RC),$(ROOT)/$(BANK_SDC),$(SDC_CHECK)/louver_bank_$*)

# The comparison is rerun on every call, so a miss keeps failing.
handoff-sdc-check: $(SDC_CHECK_FIGURES)
	$(call sdc_compare,$(SDC_CHECK_FIGURES))

# Against the sign-off run
# Each resolved SDC is timed on the run's own parasitics at its corner, and the slacks must match the
# committed excerpt, which must hold that run's figures for the layout that is timed here. Without
# the run's report or parasitics the check fails. It is no CI step, since CI has no sign-off run.
SDC_SIGNOFF := $(HANDOFF_WORK)/sdc_signoff
SDC_SIGNOFF_FIGURES := $(HANDOFF_BANK_SDC_RUNS:%=$(SDC_SIGNOFF)/louver_bank_%.slack)
signoff_spef_slow := SS
signoff_spef_typical := TT
signoff_spef_fast := FF
SDC_SIGNOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(BANK_SIGNOFF_PARASITICS)/$(signoff_spef_$(corner)).spef)

$(SDC_SIGNOFF_FIGURES): $(SDC_SIGNOFF)/louver_bank_%.slack: $(HANDOFF)/louver_bank/louver_bank_%.sdc $(SDC_SIGNOFF_SPEFS) $(BANK_SIGNOFF_REPORT) \
		$(SDC_SLACK_INPUTS)
	$(call sdc_slack,$(call sdc_mode,$*),$(call sdc_corner,$*),$<,$(BANK_SIGNOFF_PARASITICS)/$(signoff_spef_$(call sdc_corner,$*)).spef,,$(SDC_SIGNOFF)/louver_bank_$*)

sdc_signoff_options = --excerpt $(1) --report $(BANK_SIGNOFF_REPORT) --layout $(BANK_SIGNOFF_LAYOUT) \
	--layout-name $(call build_name,$(BANK_SIGNOFF_LAYOUT))

handoff-sdc-signoff: $(SDC_SIGNOFF_FIGURES)
	$(call sdc_compare,$(SDC_SIGNOFF_FIGURES),$(call sdc_signoff_options,$(BANK_SLACK_EXCERPT)))

# Bad inputs
# Each case must fail, and on the item that it breaks.
# $(call sdc_expect_failure,CASE,PATTERN IN THE LOG,COMMAND)
define sdc_expect_failure
	@mkdir -p $(dir $(SDC_SELFTEST)/$(1)); log=$(SDC_SELFTEST)/$(1).log; \
	if ( $(3) ) > $$log 2>&1; then \
		echo "FAIL  $(1): the check passed on a bad input"; exit 1; \
	elif grep -qE '$(2)' $$log; then \
		echo "pass  $(1): $$(grep -m1 -E '$(2)' $$log | cut -c1-150)"; \
	else \
		tail -n 3 $$log; echo "FAIL  $(1): the check failed, but not on '$(2)'"; exit 1; \
	fi
endef

# Against the own SDC: the functional SDC of the slow corner with 2 ps more hold uncertainty on
# core_clk, the same SDC timed at the fast corner, where its reset feed-through bound is the slow
# corner's, a session left out and a session line that reads no number.
SDC_SELFTEST := $(SDC_CHECK)/selftest
SDC_SELFTEST_UNCERTAIN := $(SDC_SELFTEST)/hold_uncertainty.sdc
SDC_SELFTEST_UNPARSED := $(SDC_SELFTEST)/unparsed.slack

handoff-sdc-selftest: $(SDC_CHECK_FIGURES)
	@mkdir -p $(SDC_SELFTEST)
	sed 's/^set_clock_uncertainty -hold 10.0000 core_clk$$/set_clock_uncertainty -hold 12.0000 core_clk/' \
		$(HANDOFF)/louver_bank/louver_bank_func_slow.sdc > $(SDC_SELFTEST_UNCERTAIN)
	grep -q '^set_clock_uncertainty -hold 12.0000 core_clk$$' $(SDC_SELFTEST_UNCERTAIN)
	sed 's/^\(resolved shift typical hold\) .*$$/\1 unknown/' $(SDC_CHECK)/louver_bank_shift_typical.slack > $(SDC_SELFTEST_UNPARSED)
	grep -q ' unknown$$' $(SDC_SELFTEST_UNPARSED)
	$(call sdc_expect_failure,hold_uncertainty,^FAIL +func slow hold: -[0-9.]+ ps from the own SDC,$(call sdc_slack,func,slow,$(SDC_SELFTEST_UNCERTAIN),$(HANDOFF_BANK_RC),$(ROOT)/$(BANK_SDC),$(SDC_SELFTEST)/hold_uncertainty_func_slow) && $(call sdc_compare,$(SDC_SELFTEST)/hold_uncertainty_func_slow.slack $(filter-out %_func_slow.slack,$(SDC_CHECK_FIGURES))))
	$(call sdc_expect_failure,slow_sdc_at_fast,^FAIL +func fast setup: \+[0-9.]+ ps from the own SDC,$(call sdc_slack,func,fast,$(HANDOFF)/louver_bank/louver_bank_func_slow.sdc,$(HANDOFF_BANK_RC),$(ROOT)/$(BANK_SDC),$(SDC_SELFTEST)/slow_sdc_func_fast) && $(call sdc_compare,$(SDC_SELFTEST)/slow_sdc_func_fast.slack $(filter-out %_func_fast.slack,$(SDC_CHECK_FIGURES))))
	$(call sdc_expect_failure,session_missing,^FAIL +shift typical setup: no own SDC figure,$(call sdc_compare,$(filter-out %_shift_typical.slack,$(SDC_CHECK_FIGURES))))
	$(call sdc_expect_failure,line_unparsed,^FAIL +unparsed line,$(call sdc_compare,$(SDC_SELFTEST_UNPARSED) $(filter-out %_shift_typical.slack,$(SDC_CHECK_FIGURES))))

# Against the sign-off run: the func slow hold figure of the excerpt moved by 2 ps, a row taken out,
# a row that reads no number, a report whose figure differs from the excerpt, the slow corner's
# functional SDC timed at the fast corner, and a run folder without parasitics.
SDC_SIGNOFF_SELFTEST := $(SDC_SIGNOFF)/selftest
SDC_SIGNOFF_MOVED := $(SDC_SIGNOFF_SELFTEST)/moved.rst
SDC_SIGNOFF_SHORT := $(SDC_SIGNOFF_SELFTEST)/short.rst
SDC_SIGNOFF_UNPARSED := $(SDC_SIGNOFF_SELFTEST)/unparsed.rst
SDC_SIGNOFF_OTHER_REPORT := $(SDC_SIGNOFF_SELFTEST)/report.json

handoff-sdc-signoff-selftest: SDC_SELFTEST := $(SDC_SIGNOFF_SELFTEST)
handoff-sdc-signoff-selftest: $(SDC_SIGNOFF_FIGURES)
	@mkdir -p $(SDC_SIGNOFF_SELFTEST)
	awk '$$1 == "hold_slack_func_SS_ns" { $$5 = sprintf("%.3f", $$5 + 2) } { print }' $(BANK_SLACK_EXCERPT) \
		> $(SDC_SIGNOFF_MOVED)
	! cmp -s $(BANK_SLACK_EXCERPT) $(SDC_SIGNOFF_MOVED)
	grep -v '^hold_slack_shift_TT_ns ' $(BANK_SLACK_EXCERPT) > $(SDC_SIGNOFF_SHORT)
	sed 's/^\(hold_slack_func_SS_ns .*\) \([0-9.-]*\)$$/\1 unknown/' $(BANK_SLACK_EXCERPT) > $(SDC_SIGNOFF_UNPARSED)
	grep -q ' unknown$$' $(SDC_SIGNOFF_UNPARSED)
	python3 -c 'import json, sys; data = json.load(open(sys.argv[1])); data["figures"]["setup_slack_shift_FF_ns"] += 0.002; \
		json.dump(data, open(sys.argv[2], "w"))' $(BANK_SIGNOFF_REPORT) $(SDC_SIGNOFF_OTHER_REPORT)
	$(call sdc_expect_failure,figure_moved,^FAIL +func slow hold: [-+][0-9.]+ ps from the sign-off figure,$(call sdc_compare,$(SDC_SIGNOFF_FIGURES),$(call sdc_signoff_options,$(SDC_SIGNOFF_MOVED))))
	$(call sdc_expect_failure,figure_missing,^FAIL +shift typical hold: no sign-off figure,$(call sdc_compare,$(SDC_SIGNOFF_FIGURES),$(call sdc_signoff_options,$(SDC_SIGNOFF_SHORT))))
	$(call sdc_expect_failure,line_unparsed,^FAIL +unparsed line,$(call sdc_compare,$(SDC_SIGNOFF_FIGURES),$(call sdc_signoff_options,$(SDC_SIGNOFF_UNPARSED))))
	$(call sdc_expect_failure,report_differs,^FAIL +shift fast setup: the excerpt gives,$(call sdc_compare,$(SDC_SIGNOFF_FIGURES),$(subst $(BANK_SIGNOFF_REPORT),$(SDC_SIGNOFF_OTHER_REPORT),$(call sdc_signoff_options,$(BANK_SLACK_EXCERPT)))))
	$(call sdc_expect_failure,slow_sdc_at_fast,^FAIL +func fast setup: \+[0-9.]+ ps from the sign-off figure,$(call sdc_slack,func,fast,$(HANDOFF)/louver_bank/louver_bank_func_slow.sdc,$(BANK_SIGNOFF_PARASITICS)/FF.spef,,$(SDC_SIGNOFF_SELFTEST)/slow_sdc_func_fast) && $(call sdc_compare,$(SDC_SIGNOFF_SELFTEST)/slow_sdc_func_fast.slack $(filter-out %_func_fast.slack,$(SDC_SIGNOFF_FIGURES)),$(call sdc_signoff_options,$(BANK_SLACK_EXCERPT))))
	$(call sdc_expect_failure,parasitics_missing,No rule to make target .*/none/SS.spef,$(MAKE) --no-print-directory handoff-sdc-signoff BANK_SIGNOFF_PARASITICS=$(SDC_SIGNOFF_SELFTEST)/none SDC_SIGNOFF=$(SDC_SIGNOFF_SELFTEST)/figures)
