# Continuous integration and the floorplan check

CI := $(BUILD)/ci
CI_LOGS := $(CI)/logs
CI_RESULTS := $(CI)/results
PENDING := $(ROOT)/signoff/pending
CI_MAKE := $(MAKE) --no-print-directory -C $(ROOT) THREADS=4
CI_TESTS := $(shell sed -n 's/^all://p' $(ROOT)/tests/Makefile)
CI_ECO1_TESTS := supersteps_clear_release supersteps_clear_selfcheck

.PHONY: ci check-floorplan check-floorplan-selftest ci-probe

# Step runner
# Every step runs, whatever the steps before it gave, and its log stays in build/ci/logs. A step that
# fails counts as listed when signoff/pending has a row under its name (a key without a colon, * as
# a wildcard), and CI fails on any other failure.
define CI_SHELL
listed() { \
	[ -f $(PENDING) ] || return 1; \
	while read -r key reason; do \
		case "$$key" in ''|\#*|*:*) continue ;; esac; \
		case "$$1" in $$key) return 0 ;; esac; \
	done < $(PENDING); \
	return 1; \
}; \
record() { \
	if [ "$$2" = pass ]; then result=pass; elif listed "$$1"; then result=listed; else result=FAIL; fi; \
	printf '%-36s %-7s %6s s  %s\n' "$$1" "$$result" "$$3" "$$4" | tee -a $(CI_RESULTS); \
	if [ "$$result" = pass ] && listed "$$1"; then \
		echo "    note: signoff/pending lists $$1, which passed; remove the row"; \
	fi; \
}; \
signoff_verdict() { \
	grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL) ' "$$log"; \
}; \
step() { \
	name=$$1; shift; log=$(CI_LOGS)/$$name.log; start=$$(date +%s); \
	( cd $(ROOT) && eval "$$*" ) > $$log 2>&1 && outcome=pass || outcome=fail; \
	record "$$name" $$outcome $$(( $$(date +%s) - start )) "$$(grep -E '^SIGNOFF ' $$log | tail -n 1 | cut -c1-60)"; \
	if [ $$outcome = fail ]; then tail -n 12 $$log | sed 's/^/    | /'; fi; \
}; \
flow_step() { \
	if $(CI_MAKE) -pq ci-probe 2>/dev/null | awk -v target="$$1:" \
			'index($$0, target) == 1 && previous !~ /^# Not a target/ { found = 1 } { previous = $$0 } END { exit !found }'; then \
		step flow-$$1 $(CI_MAKE) $$1; \
	else \
		printf '%-36s %-7s %6s s  %s\n' flow-$$1 skipped - "no such target yet" | tee -a $(CI_RESULTS); \
	fi; \
}
endef

ci-probe:

ci:
	@rm -rf $(CI_LOGS) $(CI_RESULTS); mkdir -p $(CI_LOGS); : > $(CI_RESULTS); date +%s > $(CI)/start
	@echo "CI on $$(git -C $(ROOT) rev-parse --short HEAD 2>/dev/null || echo 'no commit'), steps in build/ci/logs"

	@# Sign-off of the sources and the testbench
	@$(CI_SHELL); step signoff-top-bench 'signoff run signoff/louver_src.toml --only lock,design,bench --out build/ci/top_bench && signoff_verdict'
	@$(CI_SHELL); step signoff-bank-bench 'signoff run signoff/louver_bank.toml --only lock,design,bench --out build/ci/bank_bench && signoff_verdict'
	@$(CI_SHELL); step signoff-top-mutants 'signoff run signoff/louver_src.toml --only mutants --out build/ci/top_mutants && signoff_verdict'
	@$(CI_SHELL); step signoff-top-coverage 'signoff run signoff/louver_src.toml --only coverage --out build/ci/top_coverage && signoff_verdict'

	@# Own tests
	@$(CI_SHELL); for test in $(CI_TESTS); do step tests-$$test $(MAKE) --no-print-directory -C $(ROOT)/tests $$test; done

	@# Functional ECO 1 on the patched copy of the sources
	@$(CI_SHELL); step eco1-sources $(CI_MAKE) eco1-sources
	@$(CI_SHELL); step signoff-eco1-bench 'signoff run signoff/louver_src_eco1.toml --only lock,design,bench --out build/ci/eco1_bench && signoff_verdict'
	@$(CI_SHELL); step signoff-eco1-mutants 'signoff run signoff/louver_src_eco1.toml --only mutants -j 4 --out build/ci/eco1_mutants && signoff_verdict'
	@$(CI_SHELL); for test in $(CI_ECO1_TESTS); do \
		step eco1-$$test $(MAKE) --no-print-directory -C $(ROOT)/tests SOURCES=build/eco1/src $$test; \
	done

	@# Layout at full size, the bank before the top, which reads the bank's abstract
	@$(CI_SHELL); for target in bank-b-place bank-b-cts bank-b-route bank-b-final bank-b-abstract top-synth top-place top-cts top-grt top-route top-final bump-sources-check bump-sources-selftest equiv equiv-selftest eco1-synth stale-selftest bank-b-scan scan-check-b scan-check-b-spoiled eco1-layout eco1-selftest top-merges cut-spacing-bank cut-spacing-top cut-spacing-eco1 cut-spacing-selftest bank-quick-power-selftest eco1-derive eco1-derive-selftest eco1-equiv eco1-scan handoff-check handoff-selftest handoff-sdc-check handoff-sdc-selftest handoff-model-check handoff-model-selftest; do \
		flow_step $$target; \
	done

	@# ECO 1's frozen items and figures against the released top
	@$(CI_SHELL); step signoff-eco1-frozen 'signoff run signoff/louver_src_eco1.toml --only frozen --out build/ci/eco1_frozen && signoff_verdict'

	@# Constraints and taps on the placed designs
	@$(CI_SHELL); step signoff-bank-early 'signoff run signoff/louver_bank.toml --early build/louver_bank_b/placed.def --out build/ci/bank_early && signoff_verdict'
	@$(CI_SHELL); step signoff-top-early 'signoff run signoff/louver_src.toml --early build/louver_src/placed.def --out build/ci/top_early && signoff_verdict'

	@# Floorplan and scan targets, one CI step for each item
	@$(CI_SHELL); for level in bank top; do \
		start=$$(date +%s); log=$(CI_LOGS)/floorplan-$$level.log; \
		$(MAKE) --no-print-directory -C $(ROOT) check-floorplan-$$level > $$log 2>&1 && status=0 || status=1; \
		seconds=$$(( $$(date +%s) - start )); \
		items=$$(grep -cE '^(pass|FAIL) +floorplan-' $$log); \
		grep -E '^(pass|FAIL) +floorplan-' $$log | while read -r verdict item figure; do \
			[ $$verdict = pass ] && verdict=pass || verdict=fail; \
			record $$item $$verdict $$seconds "$$figure"; \
		done; \
		if [ $$status -ne 0 ] && ! grep -qE '^FAIL +floorplan-' $$log || [ $$items -eq 0 ]; then \
			record floorplan-$$level fail $$seconds "the check did not finish"; tail -n 12 $$log | sed 's/^/    | /'; \
		fi; \
	done
	@$(CI_SHELL); step floorplan-selftest $(CI_MAKE) check-floorplan-selftest

	@# Summary
	@echo; echo "CI took $$(( ($$(date +%s) - $$(cat $(CI)/start)) / 60 )) minutes"
	@listed=$$(awk '$$2 == "listed"' $(CI_RESULTS) | wc -l); skipped=$$(awk '$$2 == "skipped"' $(CI_RESULTS) | wc -l); \
	passed=$$(awk '$$2 == "pass"' $(CI_RESULTS) | wc -l); failed=$$(awk '$$2 == "FAIL"' $(CI_RESULTS) | wc -l); \
	echo "$$listed failed as signoff/pending lists, $$skipped not run (no such target yet)"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Floorplan check
# The placed DEF and the flow's settings against the floorplan and scan targets
FLOORPLAN_CHECK := python3 $(ROOT)/flow/common/check_floorplan.py
FLOORPLAN_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(MEMORIES:%=$(PLATFORM_DIR)/lef/%.lef)
FLOORPLAN_TECH := --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

FLOORPLAN_BANK_DEF ?= $(BANK_B)/placed.def
FLOORPLAN_TOP_DEF ?= $(TOP)/placed.def
FLOORPLAN_SETTINGS ?=

.PHONY: check-floorplan-bank check-floorplan-top

FLOORPLAN_BANK_CONFIG ?= $(ROOT)/flow/louver_bank/config.mk

check-floorplan-bank: $(BANK_B)/cells.rpt
	$(FLOORPLAN_CHECK) --level louver_bank --def $(FLOORPLAN_BANK_DEF) $(FLOORPLAN_TECH) \
		--lef $(FLOORPLAN_LEFS) --config $(FLOORPLAN_BANK_CONFIG) --synth-report $(BANK_B)/cells.rpt \
		--config-vars $(FLOORPLAN_SETTINGS)

check-floorplan-top:
	$(FLOORPLAN_CHECK) --level louver_src --def $(FLOORPLAN_TOP_DEF) $(FLOORPLAN_TECH) \
		--lef $(FLOORPLAN_LEFS) $(TOP_BANK_LEF) --config $(ROOT)/flow/louver_src/config.mk \
		--config-vars SYNTH_NETLIST_FILES=$(TOP_NETLIST) BANK_LEF=$(TOP_BANK_LEF) \
		BANK_LIB_SLOW=$(TOP_BANK_LIB_SLOW) BANK_LIB_FAST=$(TOP_BANK_LIB_FAST) $(FLOORPLAN_SETTINGS)

check-floorplan: check-floorplan-bank check-floorplan-top

# Bad inputs
# Each copy of a placed DEF, or setting, breaks one target, and the check must fail on that item.
FLOORPLAN_BAD := $(CI)/floorplan_bad

# $(call floorplan_bad,CASE,LEVEL,ITEM,COMMAND WRITING THE BAD DEF FROM $$source,MORE SETTINGS,MAKE VARIABLES)
define floorplan_bad
	@mkdir -p $(FLOORPLAN_BAD); source=$(FLOORPLAN_$(2)_DEF); bad=$(FLOORPLAN_BAD)/$(1).def; log=$(FLOORPLAN_BAD)/$(1).log; \
	$(4) > $$bad; \
	if $(MAKE) --no-print-directory -s check-floorplan-$(if $(filter BANK,$(2)),bank,top) FLOORPLAN_$(2)_DEF=$$bad \
			FLOORPLAN_SETTINGS='$(5)' $(6) > $$log 2>&1; then \
		echo "FAIL  $(1): the check passed on a bad input"; exit 1; \
	elif grep -q '^FAIL  floorplan-$(3)  ' $$log; then \
		echo "pass  $(1): $$(grep '^FAIL  floorplan-$(3)  ' $$log | cut -c1-160)"; \
	else \
		tail -n 3 $$log; echo "FAIL  $(1): floorplan-$(3) did not fail"; exit 1; \
	fi
endef

# A destination SRAM turned from MY to R0 or back
BAD_TURNED_SRAM = awk '!done && / fakeregfile_128x64 / { done = 1; if ($$NF == ";" && $$(NF - 1) == "FN") $$(NF - 1) = "N"; \
	else $$(NF - 1) = "FN" } { print }' $$source

# scan_in[0] moved to the north edge
BAD_PIN_NORTH = awk '/^DIEAREA/ { top = $$8 } $$1 == "-" { pin = $$2 } pin == "scan_in[0]" && $$2 == "FIXED" { $$5 = top - $$5 } \
	{ print }' $$source

# The first flop's shift input left open
BAD_OPEN_CHAIN = sed '0,/ SI ) /s/( [^()]* SI ) //' $$source

# A line that no DEF reader knows
BAD_LINE = sed '/^DESIGN /a FLOORPLAN louver_bank ;' $$source

# A cut-off file
BAD_CUT = head -n 30000 $$source

# The first placed cell moved into the notch
BAD_NOTCH_CELL = awk '/^DIEAREA/ { x = $$15 + 10000; y = $$16 + 10000 } !done && / \+ PLACED \( / { done = 1; \
	sub(/\+ PLACED \( -?[0-9]+ -?[0-9]+ \)/, "+ PLACED ( " x " " y " )") } { print }' $$source

# u_bank0 placed MX in the north row
BAD_TURNED_PARTITION = sed 's/^\(    - u_bank0 louver_bank + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FS ;/' $$source

# The bank's settings with the outline of 83.16 x 123.12 um that it had before the specified 62%
OLD_OUTLINE_CONFIG := $(FLOORPLAN_BAD)/old_outline_config.mk

check-floorplan-selftest:
	@mkdir -p $(FLOORPLAN_BAD)
	sed 's/^export \(DIE\|CORE\)_AREA = 0 0 83.16 112.32$$/export \1_AREA = 0 0 83.16 123.12/' \
		$(ROOT)/flow/louver_bank/config.mk > $(OLD_OUTLINE_CONFIG)
	test $$(grep -c '_AREA = 0 0 83.16 123.12$$' $(OLD_OUTLINE_CONFIG)) -eq 2
	$(call floorplan_bad,old_outline,BANK,bank-utilization,cat $$source,,FLOORPLAN_BANK_CONFIG=$(OLD_OUTLINE_CONFIG))
	$(call floorplan_bad,turned_sram,BANK,bank-macros,$(BAD_TURNED_SRAM))
	$(call floorplan_bad,pin_north,BANK,bank-pins,$(BAD_PIN_NORTH))
	$(call floorplan_bad,open_chain,BANK,bank-chains,$(BAD_OPEN_CHAIN))
	$(call floorplan_bad,unknown_line,BANK,bank,$(BAD_LINE))
	$(call floorplan_bad,cut_file,BANK,bank,$(BAD_CUT))
	$(call floorplan_bad,layer_setting,BANK,bank-layers,cat $$source,MAX_ROUTING_LAYER=M7)
	$(call floorplan_bad,notch_cell,TOP,top-keepouts,$(BAD_NOTCH_CELL))
	$(call floorplan_bad,turned_partition,TOP,top-macros,$(BAD_TURNED_PARTITION))
