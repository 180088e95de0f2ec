# Murphi protocol models, run outside CI

.SECONDEXPANSION:

BUILD := ../build/model
RUMUR ?= rumur
CC := cc
CFLAGS := -O2 -mcx16
THREADS := 4
TIME_LIMIT := 300

# run name, model, constant settings, expected error ("" for a pass)
RUNS := barrier order handshake apply apply_second_write_register apply_rtl \
        step_ended_early handshake_no_wait handshake_sync_reset apply_no_fix \
        handshake_early_error handshake_short_acknowledge apply_rtl_short_history

barrier_MODEL := credit_barrier
barrier_SET :=

order_MODEL := credit_barrier
order_SET := UPDATES=2 SUPERSTEPS=1 BINS=1

handshake_MODEL := credit_barrier
handshake_SET := CHECK_NETWORK=false CHECK_HANDSHAKE=true

apply_MODEL := apply_pipeline
apply_SET :=

apply_second_write_register_MODEL := apply_pipeline
apply_second_write_register_SET := HELD_REREAD=false SECOND_WRITE_REGISTER=true

apply_rtl_MODEL := apply_pipeline
apply_rtl_SET := RTL_LAYOUT=true

# Variants without a fix, each expected to give its counterexample
step_ended_early_MODEL := credit_barrier
step_ended_early_SET := STEP_ENDED_NEEDS_EMPTY=false
step_ended_early_EXPECT := superstep ends with an update not filed

handshake_no_wait_MODEL := credit_barrier
handshake_no_wait_SET := CHECK_NETWORK=false CHECK_HANDSHAKE=true ABANDON_WAIT=false
handshake_no_wait_EXPECT := write applied with mixed fields

handshake_sync_reset_MODEL := credit_barrier
handshake_sync_reset_SET := CHECK_NETWORK=false CHECK_HANDSHAKE=true SYNC_FLOPS_RESET=true
handshake_sync_reset_EXPECT := write applied twice

handshake_early_error_MODEL := credit_barrier
handshake_early_error_SET := CHECK_NETWORK=false CHECK_HANDSHAKE=true ANSWER_AFTER_WAIT=false
handshake_early_error_EXPECT := a write answered ERROR changes no register

handshake_short_acknowledge_MODEL := credit_barrier
handshake_short_acknowledge_SET := CHECK_NETWORK=false CHECK_HANDSHAKE=true ACKNOWLEDGE_STRETCH=false
handshake_short_acknowledge_EXPECT := a write answered ERROR changes no register

apply_no_fix_MODEL := apply_pipeline
apply_no_fix_SET := HELD_REREAD=false
apply_no_fix_EXPECT := destination equals the sum of its updates once drained

apply_rtl_short_history_MODEL := apply_pipeline
apply_rtl_short_history_SET := RTL_LAYOUT=true HISTORY=2
apply_rtl_short_history_EXPECT := destination equals the sum of its updates once drained

.PHONY: all tools clean
all: tools $(addprefix $(BUILD)/,$(addsuffix .result,$(RUNS)))
	@cat $(filter %.result,$^)

tools:
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	@command -v $(CC) >/dev/null || { echo "C compiler $(CC) not found"; exit 1; }

$(BUILD):
	mkdir -p $@

# Constants are set by rewriting their declaration lines, so every variant has a source file.
$(BUILD)/%.m: $$($$*_MODEL).m | tools $(BUILD)
	cp $($*_MODEL).m $@
	for setting in $($*_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name : " $@ || { echo "no constant $$name in $($*_MODEL).m"; exit 1; }; \
	  sed -i "s/^  $$name : .*;/  $$name : $$value;/" $@; \
	done

# A counterexample run uses one thread, so its trace is the shortest and repeatable.
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(if $($*_EXPECT),1,$(THREADS)) --deadlock-detection off \
	  --set-capacity 2000000000 --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.result: $(BUILD)/%.verifier
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$*.log | tail -1); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, time limit of $(TIME_LIMIT) s reached"; exit 1; \
	elif [ -n "$($*_EXPECT)" ]; then \
	  if [ $$status -ne 0 ] && grep -q "$($*_EXPECT)" $(BUILD)/$*.log; then \
	    echo "$*: counterexample as expected ($($*_EXPECT)), $$states, $$seconds s" > $@; \
	  else \
	    echo "$*: FAIL, expected counterexample not found, see $(BUILD)/$*.log"; exit 1; \
	  fi; \
	elif [ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "$*: pass, $$states, $$seconds s" > $@; \
	else \
	  grep -m1 -A1 "error trace for the error" $(BUILD)/$*.log; \
	  echo "$*: FAIL, see $(BUILD)/$*.log"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)

.PRECIOUS: $(BUILD)/%.m $(BUILD)/%.c $(BUILD)/%.verifier
