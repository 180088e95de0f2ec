# The partition's resolved SDCs against the slack of its sign-off run

.PHONY: handoff-sdc-check handoff-sdc-selftest bank-slack-excerpt

# The sign-off run's figures are committed as a table in runs/, since its report stays in the
# build folder where it ran. bank-slack-excerpt writes that table again from the report.
BANK_SIGNOFF_RUN := 008
BANK_SIGNOFF_REPORT := $(BUILD)/signoff/louver_bank/report.json
BANK_SLACK_EXCERPT := runs/louver_bank_slack.rst
SDC_SLACKS := python3 flow/handoff/sdc_slacks.py
SDC_CHECK := $(HANDOFF_WORK)/sdc_check
SDC_CHECK_CORNERS := slow fast
SDC_CHECK_RUNS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(SDC_CHECK_CORNERS),$(mode)_$(corner)))
SDC_TOLERANCE := 1.0

bank-slack-excerpt:
	$(SDC_SLACKS) excerpt --report $(BANK_SIGNOFF_REPORT) --report-name $(call build_name,$(BANK_SIGNOFF_REPORT)) \
		--run $(BANK_SIGNOFF_RUN) --level louver_bank > $(BANK_SLACK_EXCERPT).new
	mv $(BANK_SLACK_EXCERPT).new $(BANK_SLACK_EXCERPT)
	cat $(BANK_SLACK_EXCERPT)

# The routed partition and its extraction, timed with one resolved SDC at one corner
# $(call sdc_slack,MODE,CORNER,SDC,OUTPUT STEM)
sdc_slack = mkdir -p $(dir $(4)) && rm -f $(4).slack && \
	{ CORNER_LIBS='$(BANK_LIBS_$(2))' STAGE_DB=$(BANK_RESULTS)/6_final.odb STAGE_SPEF=$(FLAT)/louver_bank.spef \
	VIEW_SDC=$(3) SIGNOFF_MODE=$(1) SLACK_CORNER=$(2) SLACK_FIGURES=$(4).slack \
	$(PNR_RUN) flow/handoff/sdc_slack.tcl > $(4).log 2>&1 || { tail -20 $(4).log; false; }; }

SDC_SLACK_INPUTS := $(BANK_RESULTS)/6_final.odb $(FLAT)/louver_bank.spef flow/handoff/sdc_slack.tcl

$(SDC_CHECK)/louver_bank_%_slow.slack: $(HANDOFF)/louver_bank/louver_bank_%.sdc $(SDC_SLACK_INPUTS)
	$(call sdc_slack,$*,slow,$<,$(SDC_CHECK)/louver_bank_$*_slow)

$(SDC_CHECK)/louver_bank_%_fast.slack: $(HANDOFF)/louver_bank/louver_bank_%.sdc $(SDC_SLACK_INPUTS)
	$(call sdc_slack,$*,fast,$<,$(SDC_CHECK)/louver_bank_$*_fast)

SDC_CHECK_FIGURES := $(SDC_CHECK_RUNS:%=$(SDC_CHECK)/louver_bank_%.slack)

# $(call sdc_compare,EXCERPT,SESSION FIGURES)
sdc_compare = $(SDC_SLACKS) compare --excerpt $(1) --tolerance $(SDC_TOLERANCE) $(2)

# The comparison is rerun on every call, so a miss keeps failing.
handoff-sdc-check: $(SDC_CHECK_FIGURES)
	$(call sdc_compare,$(BANK_SLACK_EXCERPT),$(SDC_CHECK_FIGURES))

# Bad inputs
# Each case must fail, and on the item that it breaks.
SDC_SELFTEST := $(SDC_CHECK)/selftest

# $(call sdc_expect_failure,CASE,PATTERN IN THE LOG,COMMAND)
define sdc_expect_failure
	@mkdir -p $(SDC_SELFTEST); log=$(SDC_SELFTEST)/$(1).log; \
	if ( $(3) ) > $$log 2>&1; then \
		echo "FAIL  $(1): the check passed on a bad input"; exit 1; \
	elif grep -qE '$(2)' $$log; then \
		echo "pass  $(1): $$(grep -m1 -E '$(2)' $$log | cut -c1-150)"; \
	else \
		tail -n 3 $$log; echo "FAIL  $(1): the check failed, but not on '$(2)'"; exit 1; \
	fi
endef

# Each case spoils a figure that the check passes on the real inputs: the func slow hold figure of the
# table moved by 2 ps, a row taken out, a row that reads no number, a session left out, and the
# functional SDC with 2 ps more hold uncertainty on core_clk, timed at the slow corner.
SDC_SELFTEST_MOVED := $(SDC_SELFTEST)/moved.rst
SDC_SELFTEST_SHORT := $(SDC_SELFTEST)/short.rst
SDC_SELFTEST_UNPARSED := $(SDC_SELFTEST)/unparsed.rst
SDC_SELFTEST_UNCERTAIN := $(SDC_SELFTEST)/hold_uncertainty.sdc

handoff-sdc-selftest: $(SDC_CHECK_FIGURES)
	@mkdir -p $(SDC_SELFTEST)
	awk '$$1 == "hold_slack_func_SS_ns" { $$5 = sprintf("%.3f", $$5 + 2) } { print }' $(BANK_SLACK_EXCERPT) \
		> $(SDC_SELFTEST_MOVED)
	! cmp -s $(BANK_SLACK_EXCERPT) $(SDC_SELFTEST_MOVED)
	grep -v '^hold_slack_shift_FF_ns ' $(BANK_SLACK_EXCERPT) > $(SDC_SELFTEST_SHORT)
	sed 's/^\(hold_slack_func_SS_ns .*\) \([0-9.-]*\)$$/\1 unknown/' $(BANK_SLACK_EXCERPT) > $(SDC_SELFTEST_UNPARSED)
	grep -q ' unknown$$' $(SDC_SELFTEST_UNPARSED)
	sed 's/^set_clock_uncertainty -hold 10.0000 core_clk$$/set_clock_uncertainty -hold 12.0000 core_clk/' \
		$(HANDOFF)/louver_bank/louver_bank_func.sdc > $(SDC_SELFTEST_UNCERTAIN)
	grep -q '^set_clock_uncertainty -hold 12.0000 core_clk$$' $(SDC_SELFTEST_UNCERTAIN)
	$(call sdc_expect_failure,figure_moved,^FAIL +func slow hold: [-+][0-9.]+ ps from sign-off,$(call sdc_compare,$(SDC_SELFTEST_MOVED),$(SDC_CHECK_FIGURES)))
	$(call sdc_expect_failure,figure_missing,^FAIL +shift fast hold: no sign-off figure,$(call sdc_compare,$(SDC_SELFTEST_SHORT),$(SDC_CHECK_FIGURES)))
	$(call sdc_expect_failure,line_unparsed,^FAIL +unparsed line,$(call sdc_compare,$(SDC_SELFTEST_UNPARSED),$(SDC_CHECK_FIGURES)))
	$(call sdc_expect_failure,session_missing,^FAIL +shift slow hold: no slack from the resolved SDC,$(call sdc_compare,$(BANK_SLACK_EXCERPT),$(filter-out %_shift_slow.slack,$(SDC_CHECK_FIGURES))))
	$(call sdc_expect_failure,hold_uncertainty,^FAIL +func slow hold: -[0-9.]+ ps from sign-off,$(call sdc_slack,func,slow,$(SDC_SELFTEST_UNCERTAIN),$(SDC_SELFTEST)/hold_uncertainty_func_slow) && $(call sdc_compare,$(BANK_SLACK_EXCERPT),$(SDC_SELFTEST)/hold_uncertainty_func_slow.slack $(filter-out %_func_slow.slack,$(SDC_CHECK_FIGURES))))
