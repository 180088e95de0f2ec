# Via cut spacing over the whole die
# Every cut of the merged GDS, the partitions' included, measured against its neighbours as the true
# distance between rectangles (flow/common/cut_spacing.py), for each level that sign-off reads. This
# stands beside sign-off's drc, which reads a sample of a large die's windows and whose spacing
# checks missed top vias 30 nm from partition vias at the partition edge.

.PHONY: cut-spacing cut-spacing-bank cut-spacing-top cut-spacing-eco1 cut-spacing-selftest

CUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CUT_SPACING := $(CUT_PYTHON) $(ROOT)/flow/common/cut_spacing.py
CUT_WORK := $(BUILD)/cut_spacing

cut-spacing-bank: $(BANK_B_FINAL)/louver_bank.gds
	mkdir -p $(CUT_WORK)
	$(CUT_SPACING) $< --report $(CUT_WORK)/bank.json

cut-spacing-top: $(MERGED)/top/louver_src.gds
	mkdir -p $(CUT_WORK)
	$(CUT_SPACING) $< --report $(CUT_WORK)/top.json

cut-spacing-eco1: $(MERGED)/eco1/louver_src.gds
	mkdir -p $(CUT_WORK)
	$(CUT_SPACING) $< --report $(CUT_WORK)/eco1.json

cut-spacing: cut-spacing-bank cut-spacing-top cut-spacing-eco1

# The check failing on cuts added to copies of the partition's GDS (flow/common/cut_spacing_selftest.py)
cut-spacing-selftest: $(BANK_B_FINAL)/louver_bank.gds
	rm -rf $(CUT_WORK)/selftest
	$(CUT_PYTHON) $(ROOT)/flow/common/cut_spacing_selftest.py $< --check $(ROOT)/flow/common/cut_spacing.py \
		--work $(CUT_WORK)/selftest
