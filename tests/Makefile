# Own tests of Louver-SRC, run outside the sign-off testbench

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
-include $(ROOT)/tools/tools.mk

THREADS ?= 4
BUILD := $(ROOT)/build/tests

# Two-state builds take Verilator's options. The four-state run goes through
# four_state_sim (file list, top, plusargs), which the tools include provides.
VERILATE ?= verilator

RTL := $(ROOT)/rtl/louver_pkg.sv $(filter-out %/louver_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv))) \
	$(sort $(wildcard $(ROOT)/sim/*.sv))
BENCH := $(ROOT)/tb/louver_model.sv $(ROOT)/tb/louver_tb.sv
RUNS := load_drain int_ops fp_ops thresholds backpressure out_of_range r14 core_reset fabric_reset apply_exit workload
VFLAGS := --binary --timing -j $(THREADS) --x-initial unique --x-assign unique \
	-Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD -Wno-INITIALDLY

# A run passes when its last line of its own is BENCH PASS
define expect_pass
	@$(1) > $(2) 2>&1; grep -v '^- ' $(2) | tail -n 1 | grep -qx 'BENCH PASS' \
	  && echo "pass  $(3)" || { grep -v '^- ' $(2) | tail -n 8; echo "FAIL  $(3)"; exit 1; }
endef

# A bad input must make the check fail
define expect_fail
	@$(1) > $(2) 2>&1; if grep -v '^- ' $(2) | tail -n 1 | grep -qx '$(4)'; then \
	  echo "FAIL  $(3) passed on a bad input"; exit 1; else echo "pass  $(3) fails on a bad input"; fi
endef

.PHONY: all bench bench_random latency apply_rate nb4 xprop selfcheck clean

all: bench latency apply_rate nb4 xprop selfcheck

# Sign-off testbench, every run, with its time
$(BUILD)/bench/sim: $(RTL) $(BENCH)
	@mkdir -p $(BUILD)/bench
	$(VERILATE) $(VFLAGS) --top-module louver_tb $(RTL) $(BENCH) --Mdir $(BUILD)/bench -o sim > $(BUILD)/bench/build.log 2>&1

bench: $(BUILD)/bench/sim
	@total=0; status=0; for run in $(RUNS); do \
	  start=$$(date +%s.%N); $< +test=$$run +period_ns=0.8333 > $(BUILD)/bench/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
	  verdict=$$(grep -v '^- ' $(BUILD)/bench/$$run.log | tail -n 1); \
	  printf '%-14s %6.2f s  %s\n' $$run $$seconds "$$verdict"; \
	  grep -h '^FIGURE' $(BUILD)/bench/$$run.log; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; printf 'total          %6.2f s\n' $$total; exit $$status

# The same runs from random register and memory contents
bench_random: $(BUILD)/bench/sim
	@status=0; for seed in 1 2 3; do for run in $(RUNS); do \
	  $< +verilator+rand+reset+2 +verilator+seed+$$seed +test=$$run +period_ns=0.8333 > $(BUILD)/bench/$$run.$$seed.log 2>&1; \
	  verdict=$$(grep -v '^- ' $(BUILD)/bench/$$run.$$seed.log | tail -n 1); \
	  echo "seed $$seed $$run: $$verdict"; [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; done; exit $$status

# Probes inside the block
$(BUILD)/probe/sim: $(RTL) $(BENCH) louver_probe_tb.sv
	@mkdir -p $(BUILD)/probe
	$(VERILATE) $(VFLAGS) --top-module louver_probe_tb $(RTL) $(BENCH) $(CURDIR)/louver_probe_tb.sv \
	  --Mdir $(BUILD)/probe -o sim > $(BUILD)/probe/build.log 2>&1

latency: $(BUILD)/probe/sim
	$(call expect_pass,$< +test=latency,$(BUILD)/probe/latency.log,latency)
	@grep -h '^FIGURE' $(BUILD)/probe/latency.log

apply_rate: $(BUILD)/probe/sim
	$(call expect_pass,$< +test=single_bank,$(BUILD)/probe/apply_rate.log,apply_rate)
	@grep -h '^FIGURE' $(BUILD)/probe/apply_rate.log

# The testbench on a four-bank block
$(BUILD)/nb4/sim: $(RTL) $(BENCH) louver_src_nb4.sv
	@mkdir -p $(BUILD)/nb4
	$(VERILATE) $(VFLAGS) --top-module louver_tb -DLOUVER_DUT=louver_src_nb4 $(RTL) $(CURDIR)/louver_src_nb4.sv $(BENCH) \
	  --Mdir $(BUILD)/nb4 -o sim > $(BUILD)/nb4/build.log 2>&1

nb4: $(BUILD)/nb4/sim
	@status=0; for run in $(RUNS); do \
	  $< +banks=4 +test=$$run +period_ns=0.8333 > $(BUILD)/nb4/$$run.log 2>&1; \
	  verdict=$$(grep -v '^- ' $(BUILD)/nb4/$$run.log | tail -n 1); \
	  echo "nb4 $$run: $$verdict"; grep -h '^FIGURE' $(BUILD)/nb4/$$run.log; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# Four-state run
$(BUILD)/xprop/files.f: $(RTL) louver_xprop_tb.sv
	@mkdir -p $(BUILD)/xprop
	@printf '%s\n' $(RTL) $(CURDIR)/louver_xprop_tb.sv > $@

xprop: $(BUILD)/xprop/files.f
	@if [ -z '$(value four_state_sim)' ]; then echo "FAIL  xprop: no four-state simulator (four_state_sim) in the tools include"; exit 1; fi
	@cd $(BUILD)/xprop && $(call four_state_sim,$<,louver_xprop_tb,) > xprop.log 2>&1; \
	  grep -q '^XPROP PASS' xprop.log && echo "pass  xprop" || { tail -n 8 xprop.log; echo "FAIL  xprop"; exit 1; }

# Each check above fails once on a bad input
selfcheck: $(BUILD)/probe/sim $(BUILD)/nb4/sim $(BUILD)/xprop/files.f
	$(call expect_fail,$(BUILD)/probe/sim +test=latency +latency_bound=3,$(BUILD)/probe/latency_bad.log,latency,BENCH PASS)
	$(call expect_fail,$(BUILD)/probe/sim +test=single_bank +rate_bound=1.01,$(BUILD)/probe/apply_rate_bad.log,apply_rate,BENCH PASS)
	$(call expect_fail,$(BUILD)/nb4/sim +banks=8 +test=load_drain,$(BUILD)/nb4/load_drain_bad.log,nb4,BENCH PASS)
	@if [ -z '$(value four_state_sim)' ]; then echo "FAIL  xprop: no four-state simulator (four_state_sim) in the tools include"; exit 1; fi
	@cd $(BUILD)/xprop && $(call four_state_sim,$(BUILD)/xprop/files.f,louver_xprop_tb,+skip_reset) > xprop_bad.log 2>&1; \
	  if grep -q '^XPROP PASS' xprop_bad.log; then echo "FAIL  xprop passed on a bad input"; exit 1; \
	  else echo "pass  xprop fails on a bad input"; fi

clean:
	rm -rf $(BUILD)
