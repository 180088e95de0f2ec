# Checks of releases 1.1 and 1.2, which rebuild the released top against revision A's abstract
# The Makefile doesn't include this file. The top is now laid out from RTL whose port gates also wait
# for the spine reset, against partition revision B's abstract, so the released tops no longer
# rebuild at the head. These rules run at commit 16919ae (release 1.4), in mk/handoff.mk and
# mk/eco.mk there, with the released top in $(TOP) and revision A in $(BANK).

# Release 1.2's ECO on the released top
ECO1_A := $(BUILD)/eco1_released
ECO1_A_WORK := $(ECO1_A)/orfs
ECO1_A_RESULTS := $(ECO1_A_WORK)/results/asap7/louver_src/base
ECO1_A_FINAL := $(ECO1_A)/final

.PHONY: eco1-released-layout
$(eval $(call eco1_layout,$(ECO1_A),$(TOP_RESULTS),$(TOP)/final.sha256,TOP_BACKEND_FLOW,TOP_LIBS_slow,TOP_LIBS_fast))

eco1-released-layout: $(ECO1_A_FINAL)/louver_src.def $(ECO1_A_FINAL)/louver_src.gds

# Released tops
# A release's top is still rebuilt by make as it was released. Its DEF, GDS, netlist and parasitics
# must give the checksums that the release's manifest lists for them. Each release is rebuilt into a
# folder of its own, where the flat views are written from its final database as the hand-off wrote
# them.
.PHONY: released-check released-selftest release-1.2-check release-1.2-selftest
RELEASED_VIEWS := louver_src/louver_src.def louver_src/louver_src.gds louver_src/louver_src.v louver_src/louver_src.spef

# $(call released_compare,FOLDER,MANIFEST): the folder's views against the release's lines for them
released_compare = grep -E '^louver_src/louver_src\.(def|gds|v|spef) ' $(2) > $(1).manifest && \
	$(HANDOFF_TOOL) check --manifest $(1).manifest --folder $(1) --committed $(1) --text $(RELEASED_VIEWS)

# $(call released_inputs,FINAL DATABASE,FINAL FOLDER): what a release's views are made from
released_inputs = $(1) $(2)/louver_src.def $(2)/louver_src.gds

# $(call released_views,FOLDER,FINAL DATABASE,FINAL FOLDER): the flat views and the layout's copies
define released_views
	$(MAKE) --no-print-directory FLAT=$(1)/flat FLAT_TOP_DB=$(2) $(1)/flat/louver_src.v
	rm -rf $(1)/views && mkdir -p $(1)/views/louver_src
	cp $(3)/louver_src.def $(3)/louver_src.gds $(1)/flat/louver_src.v $(1)/flat/louver_src.spef $(1)/views/louver_src/
endef

# A DEF with one byte changed must fail.
# $(call released_selftest,FOLDER,MANIFEST,CHECK NAME)
define released_selftest
	rm -rf $(1)/spoiled && cp -r $(1)/views $(1)/spoiled
	at=$$(grep -b -o -m1 '^DIEAREA ( [0-9]' $(1)/spoiled/louver_src/louver_src.def | cut -d: -f1) && \
		printf 9 | dd of=$(1)/spoiled/louver_src/louver_src.def bs=1 seek=$$((at + 10)) conv=notrunc status=none
	@if $(call released_compare,$(1)/spoiled,$(2)) > $(1)/spoiled.log 2>&1; then \
		echo "FAIL  $(3) passed on a changed DEF"; exit 1; \
	elif grep -q '^FAIL  louver_src/louver_src.def: differs' $(1)/spoiled.log; then \
		echo "pass  $(3): $$(grep -m1 '^FAIL' $(1)/spoiled.log)"; \
	else \
		tail -n 3 $(1)/spoiled.log; echo "FAIL  $(3) failed, but not on the DEF"; exit 1; \
	fi
endef

# Release 1.1, the released top
RELEASED := $(BUILD)/released
RELEASED_MANIFEST := runs/release_1.1_manifest.txt

$(RELEASED)/views.sha256: $(call released_inputs,$(TOP_RESULTS)/6_final.odb,$(TOP)/final) FORCE
	$(call digest,$(call released_inputs,$(TOP_RESULTS)/6_final.odb,$(TOP)/final) flow/flat/level_views.tcl,views)

$(RELEASED)/views/louver_src/louver_src.v: $(RELEASED)/views.sha256
	$(call released_views,$(RELEASED),$(TOP_RESULTS)/6_final.odb,$(TOP)/final)

released-check: $(RELEASED)/views/louver_src/louver_src.v
	$(call released_compare,$(RELEASED)/views,$(RELEASED_MANIFEST))

released-selftest: $(RELEASED)/views/louver_src/louver_src.v
	$(call released_selftest,$(RELEASED),$(RELEASED_MANIFEST),released-check)

# Release 1.2, the released top after ECO 1
RELEASE_1_2 := $(BUILD)/release_1.2
RELEASE_1_2_MANIFEST := runs/release_1.2_manifest.txt

$(RELEASE_1_2)/views.sha256: $(call released_inputs,$(ECO1_A_RESULTS)/6_final.odb,$(ECO1_A_FINAL)) FORCE
	$(call digest,$(call released_inputs,$(ECO1_A_RESULTS)/6_final.odb,$(ECO1_A_FINAL)) flow/flat/level_views.tcl,views)

$(RELEASE_1_2)/views/louver_src/louver_src.v: $(RELEASE_1_2)/views.sha256
	$(call released_views,$(RELEASE_1_2),$(ECO1_A_RESULTS)/6_final.odb,$(ECO1_A_FINAL))

release-1.2-check: $(RELEASE_1_2)/views/louver_src/louver_src.v
	$(call released_compare,$(RELEASE_1_2)/views,$(RELEASE_1_2_MANIFEST))

release-1.2-selftest: $(RELEASE_1_2)/views/louver_src/louver_src.v
	$(call released_selftest,$(RELEASE_1_2),$(RELEASE_1_2_MANIFEST),release-1.2-check)

# Clock budget against release 1.1
# The ECO keeps the clock tree, so every figure of the clock budget table stays within 1 ps of the
# table of 1.1 (runs/release_1.1_clock_budget.rst, made on the released top and kept as it was, since
# runs/clock_budget.rst follows the current layouts).
.PHONY: eco1-clock-budget eco1-clock-budget-selftest
ECO1_BUDGET_COMPARE = python3 flow/eco/compare_tables.py --reference runs/release_1.1_clock_budget.rst --tolerance 1.0

# It is made with the released partition and release 1.2's ECO on the released top, since later
# partitions move the arrivals a few ps, and release 1.4's top is routed again at their pins.
ECO1_BUDGET_FLAT := $(ECO1_A)/flat_released
ECO1_BUDGET_TABLE := $(ECO1_BUDGET_FLAT)/clock_budget.rst

$(ECO1_BUDGET_TABLE): FORCE
	$(MAKE) --no-print-directory FLAT=$(ECO1_BUDGET_FLAT) FLAT_BANK_DB=$(BANK_RESULTS)/6_final.odb \
		FLAT_BANK_CLOCKS=$(BANK_FINAL) FLAT_TOP_DB=$(ECO1_A_RESULTS)/6_final.odb clock-budget

eco1-clock-budget: $(ECO1_BUDGET_TABLE)
	$(ECO1_BUDGET_COMPARE) --table $(ECO1_BUDGET_TABLE)

# A table with one arrival 2 ps later must fail.
eco1-clock-budget-selftest: $(ECO1_BUDGET_TABLE)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		print(re.sub(r"(?m)^(u_bank0 +[0-9.]+ +[0-9]+ +)([0-9]+)", lambda m: m.group(1) + str(int(m.group(2)) + 2), text, count=1), end="")' \
		$(ECO1_BUDGET_TABLE) > $(ECO1)/clock_budget_spoiled.rst
	! cmp -s $(ECO1_BUDGET_TABLE) $(ECO1)/clock_budget_spoiled.rst
	@if $(ECO1_BUDGET_COMPARE) --table $(ECO1)/clock_budget_spoiled.rst > $(ECO1)/clock_budget_spoiled.log; then \
		echo "FAIL  eco1-clock-budget passed on a table with an arrival 2 ps later"; exit 1; \
	else echo "pass  eco1-clock-budget: $$(grep -m1 '^FAIL' $(ECO1)/clock_budget_spoiled.log)"; fi
