# Reruns of a reused stage by the content of its input, not its date

.PHONY: stale-selftest

STALE := $(BUILD)/stale

# The stage under test is the hand-off's copy of the clock budget table, made by its own rule in a
# folder of its own from the committed table of release 1.1.
STALE_TARGET ?= handoff/timing/clock_budget.rst

# A copy that follows its input's date, on which the check must fail
$(STALE)/%/by_date/clock_budget.rst: $(STALE)/%/flat/clock_budget.rst
	mkdir -p $(@D)
	cp $< $@

# $(call stale_check,CASE,TARGET UNDER THE CASE FOLDER)
# The stage is made once, then again after its input is touched, which must leave it alone, and
# again after a line is added to its input, which must remake it. The waits keep the time stamps of
# the steps apart on a file system that keeps them coarsely.
stale_check = case=$(STALE)/$(1); target=$$case/$(2); input=$$case/flat/clock_budget.rst; log=$$case.log; \
	rm -rf $$case; mkdir -p $$case/flat; cp $(ROOT)/runs/clock_budget.rst $$input; : > $$log; \
	remake() { $(MAKE) --no-print-directory FLAT=$$case/flat HANDOFF=$$case/handoff HANDOFF_WORK=$$case/handoff_work \
		$$target >> $$log 2>&1 || { tail -n 5 $$log; echo "FAIL  $(1): the stage failed"; exit 1; }; }; \
	remake; [ -f $$target ] || { echo "FAIL  $(1): the stage wrote no $(2)"; exit 1; }; \
	sleep 1; touch $$input $$case/marker; sleep 1; remake; \
	if [ $$target -nt $$case/marker ]; then echo "FAIL  $(1): remade after a touch of its input"; exit 1; fi; \
	echo '.. line added by the check' >> $$input; touch $$case/marker; sleep 1; remake; \
	if [ ! $$target -nt $$case/marker ] || ! grep -q '^\.\. line added by the check' $$target; then \
		echo "FAIL  $(1): not remade after its input changed"; exit 1; \
	fi; \
	echo "pass  $(1): kept after a touch of its input, remade after a change of its content"

stale-selftest:
	@mkdir -p $(STALE)
	@$(call stale_check,stage,$(STALE_TARGET))
	@if ( $(call stale_check,by_date,by_date/clock_budget.rst) ) > $(STALE)/by_date.out 2>&1; then \
		echo "FAIL  by_date: the check passed on a copy that follows its input's date"; exit 1; \
	elif grep -q '^FAIL  by_date: remade after a touch of its input' $(STALE)/by_date.out; then \
		echo "pass  by_date: $$(grep -m1 '^FAIL' $(STALE)/by_date.out)"; \
	else \
		cat $(STALE)/by_date.out; echo "FAIL  by_date: the check failed, but not on the touch"; exit 1; \
	fi
