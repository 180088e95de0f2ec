# Own tests of Louver-SRC, run outside the sign-off testbench

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/tools/tools.mk

THREADS ?= 4

# Sources under test
# SOURCES names a folder that holds rtl/, sim/ and tb/, relative to the checkout or absolute, so
# the same targets run on a patched copy (SOURCES=build/eco1/src). Results of a copy go beside it.
SOURCES ?= $(ROOT)
override SOURCES := $(abspath $(if $(filter /%,$(SOURCES)),$(SOURCES),$(ROOT)/$(SOURCES)))
ifeq ($(SOURCES),$(ROOT))
BUILD := $(ROOT)/build/tests
else
BUILD := $(dir $(SOURCES))tests
endif

# The simulator commands come from the tools include: VERILATE builds two-state
# runs from Verilator's options, and four_state_sim takes a file list, a top and
# plusargs.

RTL := $(SOURCES)/rtl/louver_pkg.sv $(filter-out %/louver_pkg.sv,$(sort $(wildcard $(SOURCES)/rtl/*.sv))) \
	$(sort $(wildcard $(SOURCES)/sim/*.sv))
BENCH := $(SOURCES)/tb/louver_model.sv $(SOURCES)/tb/louver_tb.sv
MORE_RUNS ?=
RUNS := load_drain int_ops fp_ops thresholds backpressure out_of_range r14 core_reset fabric_reset apply_exit workload $(MORE_RUNS)
VFLAGS := --binary --timing --assert -j $(THREADS) --x-initial unique --x-assign unique \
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

FAULTS := zero_operand held_read step_swap
PROBE_FAULTS := read_pin bank_empty

.PHONY: all bench bench_random latency apply_rate dest_reads bank_empty nb4 xprop reset_release rearm rearm_core rearm_fabric \
	settle_core selfcheck clean $(addprefix fault_,$(FAULTS)) $(addprefix probe_fault_,$(PROBE_FAULTS)) \
	edge_check_selftest dest_reads_one_bank \
	supersteps_clear_release supersteps_clear_fault supersteps_clear_released supersteps_clear_selfcheck

all: bench latency apply_rate dest_reads bank_empty nb4 xprop reset_release selfcheck rearm_fabric short_core_reset short_core_reset_selfcheck apply_rate_fp32_row apply_rate_fp32_row_selfcheck

# Sign-off testbench, every run, with its time
$(BUILD)/bench/sim: $(RTL) $(BENCH)
	@mkdir -p $(BUILD)/bench
	$(VERILATE) $(VFLAGS) --top-module louver_tb $(RTL) $(BENCH) --Mdir $(BUILD)/bench -o sim > $(BUILD)/bench/build.log 2>&1

# The name column takes the longest run name, so runs added by MORE_RUNS keep the columns in line.
BENCH_NAME_WIDTH := $(shell printf '%s\n' $(RUNS) total | awk '{ if (length > width) width = length } END { print width }')

bench: $(BUILD)/bench/sim
	@total=0; status=0; for run in $(RUNS); do \
	  start=$$(date +%s.%N); $< +test=$$run +period_ns=0.8333 > $(BUILD)/bench/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
	  verdict=$$(grep -v '^- ' $(BUILD)/bench/$$run.log | tail -n 1); \
	  printf '%-$(BENCH_NAME_WIDTH)s %6.2f s  %s\n' $$run $$seconds "$$verdict"; \
	  grep -h '^FIGURE' $(BUILD)/bench/$$run.log; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; printf '%-$(BENCH_NAME_WIDTH)s %6.2f s\n' total $$total; exit $$status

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

# One destination SRAM read a bank and cycle, and one read for each update and lane read,
# counted at the macro pins over the workload on all eight banks
dest_reads: $(BUILD)/probe/sim
	$(call expect_pass,$< +test=workload,$(BUILD)/probe/dest_reads.log,dest_reads)
	@grep -h '^FIGURE destination' $(BUILD)/probe/dest_reads.log

# No partition reports empty just after it has taken an update, with single updates on an idle block
bank_empty: $(BUILD)/probe/sim
	$(call expect_pass,$< +test=latency,$(BUILD)/probe/bank_empty.log,bank_empty)
	@grep -h '^FIGURE bank_empty' $(BUILD)/probe/bank_empty.log

# The probe on a copy in which destination SRAM 5 of every bank reads with every apply read
DEST_READ_EDIT := s/(apply_read \&\& (a2_row\[10:8\] == 3'(s)))/(apply_read \&\& (a2_row[10:8] == 3'(s) || s == 5))/

$(BUILD)/dest_reads_bad/sim: $(RTL) $(BENCH) louver_probe_tb.sv
	@rm -rf $(BUILD)/dest_reads_bad && mkdir -p $(BUILD)/dest_reads_bad/rtl
	@cp $(SOURCES)/rtl/*.sv $(BUILD)/dest_reads_bad/rtl/
	@sed -i "$(DEST_READ_EDIT)" $(BUILD)/dest_reads_bad/rtl/apply_pipeline.sv
	@! cmp -s $(SOURCES)/rtl/apply_pipeline.sv $(BUILD)/dest_reads_bad/rtl/apply_pipeline.sv \
	  || { echo "FAIL  dest_reads: the read enable was not found in the apply pipeline"; exit 1; }
	$(VERILATE) $(VFLAGS) --top-module louver_probe_tb $(subst $(SOURCES)/rtl/,$(BUILD)/dest_reads_bad/rtl/,$(RTL)) $(BENCH) \
	  $(CURDIR)/louver_probe_tb.sv --Mdir $(BUILD)/dest_reads_bad -o sim > $(BUILD)/dest_reads_bad/build.log 2>&1

# The probe on a copy in which only bank 3's destination SRAM 5 reads with every apply read. Bank 3
# takes renamed copies of the partition and its apply pipeline, and only those carry the fault.
$(BUILD)/dest_reads_one_bank/sim: $(RTL) $(BENCH) louver_probe_tb.sv
	@rm -rf $(BUILD)/dest_reads_one_bank && mkdir -p $(BUILD)/dest_reads_one_bank/rtl
	@cp $(SOURCES)/rtl/*.sv $(BUILD)/dest_reads_one_bank/rtl/
	@cd $(BUILD)/dest_reads_one_bank/rtl \
	  && sed -e 's/^module apply_pipeline\b/module apply_pipeline_bank3/' -e "$(DEST_READ_EDIT)" apply_pipeline.sv > apply_pipeline_bank3.sv \
	  && sed -e 's/^module louver_bank\b/module louver_bank_bank3/' -e 's/^  apply_pipeline u_apply (/  apply_pipeline_bank3 u_apply (/' \
	    louver_bank.sv > louver_bank_bank3.sv \
	  && sed -i 's/^  louver_bank u_bank3 (/  louver_bank_bank3 u_bank3 (/' louver_src.sv
	@cd $(BUILD)/dest_reads_one_bank/rtl \
	  && grep -q '^module apply_pipeline_bank3' apply_pipeline_bank3.sv && grep -q 's == 5))' apply_pipeline_bank3.sv \
	  && grep -q '^module louver_bank_bank3' louver_bank_bank3.sv && grep -q '^  apply_pipeline_bank3 u_apply (' louver_bank_bank3.sv \
	  && grep -q '^  louver_bank_bank3 u_bank3 (' louver_src.sv && ! grep -q 's == 5))' apply_pipeline.sv \
	  || { echo "FAIL  dest_reads_one_bank: the fault could not be confined to bank 3"; exit 1; }
	$(VERILATE) $(VFLAGS) --top-module louver_probe_tb $(subst $(SOURCES)/rtl/,$(BUILD)/dest_reads_one_bank/rtl/,$(RTL)) \
	  $(BUILD)/dest_reads_one_bank/rtl/apply_pipeline_bank3.sv $(BUILD)/dest_reads_one_bank/rtl/louver_bank_bank3.sv $(BENCH) \
	  $(CURDIR)/louver_probe_tb.sv --Mdir $(BUILD)/dest_reads_one_bank -o sim > $(BUILD)/dest_reads_one_bank/build.log 2>&1

dest_reads_one_bank: $(BUILD)/dest_reads_one_bank/sim
	$(call expect_fail,$< +test=workload,$(BUILD)/dest_reads_one_bank/run.log,dest_reads on one bank,BENCH PASS)
	@grep -q '^ERROR: bank 3 ' $(BUILD)/dest_reads_one_bank/run.log \
	  || { echo "FAIL  dest_reads_one_bank failed, but not on bank 3"; exit 1; }
	@! grep -q '^ERROR: bank [0-24-7] ' $(BUILD)/dest_reads_one_bank/run.log \
	  || { echo "FAIL  dest_reads_one_bank blames a bank without the fault"; exit 1; }

# The probe on copies with one fault each: destination SRAMs whose read enable is tied high at
# the macro pin, and a partition whose empty flag ignores an update in its pin register
PROBE_FAULT_FILE_read_pin := dest_sram.sv
PROBE_FAULT_EDIT_read_pin := s/\.ren_in(read_enable)/.ren_in(1'b1)/
PROBE_FAULT_RUN_read_pin := workload
PROBE_FAULT_ERROR_read_pin := destination reads for
PROBE_FAULT_FILE_bank_empty := louver_bank.sv
PROBE_FAULT_EDIT_bank_empty := s/!(link_valid \&\& !link_eos)/!(link_valid \&\& link_eos)/
PROBE_FAULT_RUN_bank_empty := latency
PROBE_FAULT_ERROR_bank_empty := reports empty

$(BUILD)/probe_fault_%/sim: $(RTL) $(BENCH) louver_probe_tb.sv
	@rm -rf $(BUILD)/probe_fault_$* && mkdir -p $(BUILD)/probe_fault_$*/rtl
	@cp $(SOURCES)/rtl/*.sv $(BUILD)/probe_fault_$*/rtl/
	@sed -i "$(PROBE_FAULT_EDIT_$*)" $(BUILD)/probe_fault_$*/rtl/$(PROBE_FAULT_FILE_$*)
	@! cmp -s $(SOURCES)/rtl/$(PROBE_FAULT_FILE_$*) $(BUILD)/probe_fault_$*/rtl/$(PROBE_FAULT_FILE_$*) \
	  || { echo "FAIL  probe_fault_$*: the edit was not found in $(PROBE_FAULT_FILE_$*)"; exit 1; }
	$(VERILATE) $(VFLAGS) --top-module louver_probe_tb $(subst $(SOURCES)/rtl/,$(BUILD)/probe_fault_$*/rtl/,$(RTL)) $(BENCH) \
	  $(CURDIR)/louver_probe_tb.sv --Mdir $(BUILD)/probe_fault_$* -o sim > $(BUILD)/probe_fault_$*/build.log 2>&1

$(addprefix probe_fault_,$(PROBE_FAULTS)): probe_fault_%: $(BUILD)/probe_fault_%/sim
	$(call expect_fail,$< +test=$(PROBE_FAULT_RUN_$*),$(BUILD)/probe_fault_$*/run.log,probe_fault_$*,BENCH PASS)
	@grep -q '^ERROR: .*$(PROBE_FAULT_ERROR_$*)' $(BUILD)/probe_fault_$*/run.log \
	  || { echo "FAIL  probe_fault_$* failed, but not with '$(PROBE_FAULT_ERROR_$*)'"; exit 1; }

# The sign-off testbench on copies with one fault each; the named run must fail with its error.
# A zero or subnormal update taken as nonzero in FP32 add, a destination SRAM (6) that also reads
# during the FP32 add wait, and a bank that forgets the end of a superstep while it still drains.
FAULT_FILE_zero_operand := fp32_add.sv
FAULT_EDIT_zero_operand := s/assign mant_b = zero_b ? 24'd0 : {1'b1, b\[22:0\]};/assign mant_b = {1'b1, b[22:0]};/
FAULT_RUN_zero_operand := fp_ops
FAULT_ERROR_zero_operand := drain local row
FAULT_FILE_held_read := apply_pipeline.sv
FAULT_EDIT_held_read := s/\.read_enable(read_here),/.read_enable(read_here || s == 6),/
FAULT_RUN_held_read := r14
FAULT_ERROR_held_read := drain local row
FAULT_FILE_step_swap := bin_manager.sv
FAULT_EDIT_step_swap := s/(step_pending \&\& !take_step)/(step_pending \&\& take_step)/
FAULT_RUN_step_swap := thresholds
FAULT_ERROR_step_swap := EMPTY never set in APPLY

$(BUILD)/fault_%/sim: $(RTL) $(BENCH)
	@rm -rf $(BUILD)/fault_$* && mkdir -p $(BUILD)/fault_$*/rtl
	@cp $(SOURCES)/rtl/*.sv $(BUILD)/fault_$*/rtl/
	@sed -i "$(FAULT_EDIT_$*)" $(BUILD)/fault_$*/rtl/$(FAULT_FILE_$*)
	@! cmp -s $(SOURCES)/rtl/$(FAULT_FILE_$*) $(BUILD)/fault_$*/rtl/$(FAULT_FILE_$*) \
	  || { echo "FAIL  fault_$*: the edit was not found in $(FAULT_FILE_$*)"; exit 1; }
	$(VERILATE) $(VFLAGS) --top-module louver_tb $(subst $(SOURCES)/rtl/,$(BUILD)/fault_$*/rtl/,$(RTL)) $(BENCH) \
	  --Mdir $(BUILD)/fault_$* -o sim > $(BUILD)/fault_$*/build.log 2>&1

$(addprefix fault_,$(FAULTS)): fault_%: $(BUILD)/fault_%/sim
	$(call expect_fail,$< +test=$(FAULT_RUN_$*) +period_ns=0.8333,$(BUILD)/fault_$*/run.log,fault_$*,BENCH PASS)
	@grep -q '^ERROR: .*$(FAULT_ERROR_$*)' $(BUILD)/fault_$*/run.log \
	  || { echo "FAIL  fault_$* failed, but not with '$(FAULT_ERROR_$*)'"; exit 1; }

# SRAM clock edge checks of the wrappers, on a copy whose destination SRAM read gate is always
# enabled. The run must stop on the wrapper's assertion, and the same run on the source must pass.
EDGE_CHECK_EDIT := s/\.enable(read_enable),/.enable(1'b1),/
EDGE_CHECK_RUN := int_ops
EDGE_CHECK_ERROR := destination SRAM read clock edge in a cycle without its enable or the test enable

$(BUILD)/edge_check/sim: $(RTL) $(BENCH)
	@rm -rf $(BUILD)/edge_check && mkdir -p $(BUILD)/edge_check/rtl
	@cp $(SOURCES)/rtl/*.sv $(BUILD)/edge_check/rtl/
	@sed -i "$(EDGE_CHECK_EDIT)" $(BUILD)/edge_check/rtl/dest_sram.sv
	@[ "$$(grep -c "\.enable(1'b1)," $(BUILD)/edge_check/rtl/dest_sram.sv)" = 1 ] \
	  && grep -q '^  sram_clock_gate u_read_clock_gate' $(BUILD)/edge_check/rtl/dest_sram.sv \
	  || { echo "FAIL  edge_check_selftest: the read gate's enable was not found in the destination SRAM wrapper"; exit 1; }
	$(VERILATE) $(VFLAGS) --top-module louver_tb $(subst $(SOURCES)/rtl/,$(BUILD)/edge_check/rtl/,$(RTL)) $(BENCH) \
	  --Mdir $(BUILD)/edge_check -o sim > $(BUILD)/edge_check/build.log 2>&1

edge_check_selftest: $(BUILD)/edge_check/sim $(BUILD)/bench/sim
	$(call expect_pass,$(BUILD)/bench/sim +test=$(EDGE_CHECK_RUN) +period_ns=0.8333,$(BUILD)/edge_check/source.log,edge check on the source)
	@! grep -q 'SRAM .*clock edge' $(BUILD)/edge_check/source.log \
	  || { echo "FAIL  edge check on the source: an edge check fired"; exit 1; }
	$(call expect_fail,$< +test=$(EDGE_CHECK_RUN) +period_ns=0.8333,$(BUILD)/edge_check/run.log,edge check,BENCH PASS)
	@grep -q '$(EDGE_CHECK_ERROR)' $(BUILD)/edge_check/run.log \
	  || { tail -n 5 $(BUILD)/edge_check/run.log; echo "FAIL  edge check failed, but not with the wrapper's assertion"; exit 1; }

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

# The same on a copy whose destination SRAM read gate takes an unknown enable
XPROP_CLOCK_EDIT := s/\.enable(read_enable),/.enable(1'bx),/

$(BUILD)/xprop_clock_bad/files.f: $(RTL) louver_xprop_tb.sv
	@rm -rf $(BUILD)/xprop_clock_bad && mkdir -p $(BUILD)/xprop_clock_bad/rtl
	@cp $(SOURCES)/rtl/*.sv $(BUILD)/xprop_clock_bad/rtl/
	@sed -i "$(XPROP_CLOCK_EDIT)" $(BUILD)/xprop_clock_bad/rtl/dest_sram.sv
	@[ "$$(grep -c "\.enable(1'bx)," $(BUILD)/xprop_clock_bad/rtl/dest_sram.sv)" = 1 ] \
	  || { echo "FAIL  xprop: the read gate's enable was not found in the destination SRAM wrapper"; exit 1; }
	@printf '%s\n' $(subst $(SOURCES)/rtl/,$(BUILD)/xprop_clock_bad/rtl/,$(RTL)) $(CURDIR)/louver_xprop_tb.sv > $@

# Fabric reset released at many phases of fabric_clk, in four states, with register
# transfers from the cycle of the release
$(BUILD)/reset_release/files.f: $(RTL) louver_reset_tb.sv
	@mkdir -p $(BUILD)/reset_release
	@printf '%s\n' $(RTL) $(CURDIR)/louver_reset_tb.sv > $@

reset_release: $(BUILD)/reset_release/files.f
	@if [ -z '$(value four_state_sim)' ]; then echo "FAIL  reset_release: no four-state simulator (four_state_sim) in the tools include"; exit 1; fi
	$(call expect_pass,cd $(BUILD)/reset_release && $(call four_state_sim,$<,louver_reset_tb,),$(BUILD)/reset_release/run.log,reset_release)
	@grep -h '^RESULT' $(BUILD)/reset_release/run.log

# The same on a copy whose slave answers an address phase taken in its reset with OKAY
RESET_ERROR_EDIT := s/reset_error_first <= address_phase \&\& !rst_n;/reset_error_first <= 1'b0;/

$(BUILD)/reset_release_bad/files.f: $(RTL) louver_reset_tb.sv
	@rm -rf $(BUILD)/reset_release_bad && mkdir -p $(BUILD)/reset_release_bad/rtl
	@cp $(SOURCES)/rtl/*.sv $(BUILD)/reset_release_bad/rtl/
	@sed -i "$(RESET_ERROR_EDIT)" $(BUILD)/reset_release_bad/rtl/ahb_slave.sv
	@! cmp -s $(SOURCES)/rtl/ahb_slave.sv $(BUILD)/reset_release_bad/rtl/ahb_slave.sv \
	  || { echo "FAIL  reset_release: the ERROR flop for address phases in reset was not found in the slave"; exit 1; }
	@printf '%s\n' $(subst $(SOURCES)/rtl/,$(BUILD)/reset_release_bad/rtl/,$(RTL)) $(CURDIR)/louver_reset_tb.sv > $@

# The bench on copies of the block with the handshake re-arm taken out, one side at a
# time; the reset runs must fail on both
REARM_EDIT_fabric := s/armed <= armed || (quiet == QUIET_BITS'(QUIET_CYCLES));/armed <= 1'b1;/
REARM_EDIT_core := s/core_request_seen \&\& core_armed \&\& !acknowledge_line/core_request_seen \&\& !acknowledge_line/
REARM_RUN_fabric := fabric_reset
REARM_RUN_core := core_reset

$(BUILD)/rearm_%/sim: $(RTL) $(BENCH)
	@rm -rf $(BUILD)/rearm_$* && mkdir -p $(BUILD)/rearm_$*/rtl
	@cp $(SOURCES)/rtl/*.sv $(BUILD)/rearm_$*/rtl/
	@sed -i "$(REARM_EDIT_$*)" $(BUILD)/rearm_$*/rtl/cdc_handshake.sv
	@! cmp -s $(SOURCES)/rtl/cdc_handshake.sv $(BUILD)/rearm_$*/rtl/cdc_handshake.sv \
	  || { echo "FAIL  rearm_$*: the re-arm was not found in the handshake"; exit 1; }
	$(VERILATE) $(VFLAGS) --top-module louver_tb $(subst $(SOURCES)/rtl/,$(BUILD)/rearm_$*/rtl/,$(RTL)) $(BENCH) \
	  --Mdir $(BUILD)/rearm_$* -o sim > $(BUILD)/rearm_$*/build.log 2>&1

rearm: rearm_core rearm_fabric

rearm_core rearm_fabric: rearm_%: $(BUILD)/rearm_%/sim
	$(call expect_fail,$< +test=$(REARM_RUN_$*) +period_ns=0.8333,$(BUILD)/rearm_$*/run.log,rearm_$*,BENCH PASS)

# The bench on a copy whose core side re-arms at once after its reset, without the
# settle count. The short resets of core_reset must then leave a register changed by
# a write answered ERROR.
SETTLE_EDIT := s/core_armed <= core_armed || (settled \&\& !core_request_seen);/core_armed <= core_armed || !core_request_seen;/

$(BUILD)/settle_core/sim: $(RTL) $(BENCH)
	@rm -rf $(BUILD)/settle_core && mkdir -p $(BUILD)/settle_core/rtl
	@cp $(SOURCES)/rtl/*.sv $(BUILD)/settle_core/rtl/
	@sed -i "$(SETTLE_EDIT)" $(BUILD)/settle_core/rtl/cdc_handshake.sv
	@! cmp -s $(SOURCES)/rtl/cdc_handshake.sv $(BUILD)/settle_core/rtl/cdc_handshake.sv \
	  || { echo "FAIL  settle_core: the settle count was not found in the handshake"; exit 1; }
	$(VERILATE) $(VFLAGS) --top-module louver_tb $(subst $(SOURCES)/rtl/,$(BUILD)/settle_core/rtl/,$(RTL)) $(BENCH) \
	  --Mdir $(BUILD)/settle_core -o sim > $(BUILD)/settle_core/build.log 2>&1

settle_core: $(BUILD)/settle_core/sim
	$(call expect_fail,$< +test=core_reset +period_ns=0.8333,$(BUILD)/settle_core/run.log,settle_core,BENCH PASS)
	@grep -q '^ERROR: .*THRESHOLD reads .*, expected its reset value 64' $(BUILD)/settle_core/run.log \
	  || { echo "FAIL  settle_core failed, but not on a write answered ERROR"; exit 1; }

# Each check above fails once on a bad input
selfcheck: $(BUILD)/probe/sim $(BUILD)/nb4/sim $(BUILD)/xprop/files.f $(BUILD)/xprop_clock_bad/files.f $(BUILD)/dest_reads_bad/sim \
	  $(BUILD)/reset_release_bad/files.f \
	  rearm_core settle_core edge_check_selftest dest_reads_one_bank $(addprefix fault_,$(FAULTS)) $(addprefix probe_fault_,$(PROBE_FAULTS))
	$(call expect_fail,$(BUILD)/probe/sim +test=latency +latency_bound=3,$(BUILD)/probe/latency_bad.log,latency,BENCH PASS)
	$(call expect_fail,$(BUILD)/probe/sim +test=single_bank +rate_bound=1.01,$(BUILD)/probe/apply_rate_bad.log,apply_rate,BENCH PASS)
	$(call expect_fail,$(BUILD)/nb4/sim +banks=8 +test=load_drain,$(BUILD)/nb4/load_drain_bad.log,nb4,BENCH PASS)
	$(call expect_fail,$(BUILD)/dest_reads_bad/sim +test=workload,$(BUILD)/dest_reads_bad/run.log,dest_reads,BENCH PASS)
	@if [ -z '$(value four_state_sim)' ]; then echo "FAIL  xprop: no four-state simulator (four_state_sim) in the tools include"; exit 1; fi
	@cd $(BUILD)/xprop && $(call four_state_sim,$(BUILD)/xprop/files.f,louver_xprop_tb,+skip_reset) > xprop_bad.log 2>&1; \
	  if grep -q '^XPROP PASS' xprop_bad.log; then echo "FAIL  xprop passed on a bad input"; exit 1; \
	  else echo "pass  xprop fails on a bad input"; fi
	@cd $(BUILD)/xprop && $(call four_state_sim,$(BUILD)/xprop/files.f,louver_xprop_tb,+fabric_reset_edges=1) > xprop_short.log 2>&1; \
	  if grep -q '^XPROP PASS' xprop_short.log; then echo "FAIL  xprop passed with the fabric reset held one edge short"; exit 1; \
	  elif grep -q 'after 1 fabric edges in reset' xprop_short.log; then echo "pass  xprop fails with the fabric reset held one edge short"; \
	  else tail -n 5 xprop_short.log; echo "FAIL  xprop failed, but not on the response after the short reset"; exit 1; fi
	@cd $(BUILD)/xprop_clock_bad && $(call four_state_sim,$(BUILD)/xprop_clock_bad/files.f,louver_xprop_tb,) > run.log 2>&1; \
	  if grep -q '^XPROP PASS' run.log; then echo "FAIL  xprop passed with an SRAM clock gate's enable unknown"; exit 1; \
	  elif grep -q 'unknown SRAM clock pin in bank' run.log; then echo "pass  xprop fails with an SRAM clock gate's enable unknown"; \
	  else tail -n 5 run.log; echo "FAIL  xprop failed, but not on an SRAM clock pin"; exit 1; fi
	$(call expect_fail,cd $(BUILD)/reset_release_bad && $(call four_state_sim,$(BUILD)/reset_release_bad/files.f,louver_reset_tb,),$(BUILD)/reset_release_bad/run.log,reset_release,BENCH PASS)
	@grep -q 'taken in reset: OKAY' $(BUILD)/reset_release_bad/run.log && grep -q 'answered OKAY at edge .* was lost' $(BUILD)/reset_release_bad/run.log \
	  || { echo "FAIL  reset_release failed, but not on a write taken in reset, answered OKAY and lost"; exit 1; }

# Clearing SUPERSTEPS (functional ECO 1), for a patched copy only: make SOURCES=build/eco1/src TARGET
# The probe watches the register through the run that sweeps a clearing write across a release.
ECO1_FAULT := $(ROOT)/eco/eco1/faults/clear_wins.patch
ECO1_ONLY = @if [ '$(SOURCES)' = '$(ROOT)' ]; then echo "FAIL  $@: needs SOURCES with the ECO 1 patches applied"; exit 1; fi

$(BUILD)/supersteps/sim: $(RTL) $(BENCH) louver_supersteps_tb.sv
	@mkdir -p $(BUILD)/supersteps
	$(VERILATE) $(VFLAGS) --top-module louver_supersteps_tb $(RTL) $(BENCH) $(CURDIR)/louver_supersteps_tb.sv \
	  --Mdir $(BUILD)/supersteps -o sim > $(BUILD)/supersteps/build.log 2>&1

supersteps_clear_release: $(BUILD)/supersteps/sim
	$(ECO1_ONLY)
	$(call expect_pass,$< +test=supersteps_clear_release +period_ns=0.8333,$(BUILD)/supersteps/run.log,supersteps_clear_release)
	@grep -h '^FIGURE supersteps\|^supersteps_clear_release:' $(BUILD)/supersteps/run.log

# A copy whose clear drops the release of its own cycle. The probe must see it at the register,
# and the testbench's sweep at the pins.
$(BUILD)/supersteps_fault/sim: $(RTL) $(BENCH) louver_supersteps_tb.sv $(ECO1_FAULT)
	@rm -rf $(BUILD)/supersteps_fault && mkdir -p $(BUILD)/supersteps_fault/rtl
	@cp $(SOURCES)/rtl/*.sv $(BUILD)/supersteps_fault/rtl/
	@patch -p4 --forward --batch --no-backup-if-mismatch -d $(BUILD)/supersteps_fault < $(ECO1_FAULT) > $(BUILD)/supersteps_fault/patch.log \
	  || { cat $(BUILD)/supersteps_fault/patch.log; echo "FAIL  supersteps_clear_fault: the fault does not apply"; exit 1; }
	$(VERILATE) $(VFLAGS) --top-module louver_supersteps_tb $(subst $(SOURCES)/rtl/,$(BUILD)/supersteps_fault/rtl/,$(RTL)) $(BENCH) \
	  $(CURDIR)/louver_supersteps_tb.sv --Mdir $(BUILD)/supersteps_fault -o sim > $(BUILD)/supersteps_fault/build.log 2>&1

supersteps_clear_fault: $(BUILD)/supersteps_fault/sim
	$(ECO1_ONLY)
	$(call expect_fail,$< +test=supersteps_clear_release +period_ns=0.8333,$(BUILD)/supersteps_fault/run.log,supersteps_clear_fault,BENCH PASS)
	@grep -q '^ERROR: SUPERSTEPS holds 0 after a clearing write that met' $(BUILD)/supersteps_fault/run.log \
	  || { echo "FAIL  supersteps_clear_fault failed, but the probe did not see the lost release"; exit 1; }
	@grep -q '^ERROR: .*SUPERSTEPS reads 0 after a clear at lead' $(BUILD)/supersteps_fault/run.log \
	  || { echo "FAIL  supersteps_clear_fault failed, but not in the testbench's sweep"; exit 1; }

# The patched testbench on the released RTL, which ignores a write to SUPERSTEPS
$(BUILD)/supersteps_released/sim: $(subst $(SOURCES)/,$(ROOT)/,$(RTL)) $(BENCH)
	@mkdir -p $(BUILD)/supersteps_released
	$(VERILATE) $(VFLAGS) --top-module louver_tb $(subst $(SOURCES)/,$(ROOT)/,$(RTL)) $(BENCH) \
	  --Mdir $(BUILD)/supersteps_released -o sim > $(BUILD)/supersteps_released/build.log 2>&1

supersteps_clear_released: $(BUILD)/supersteps_released/sim
	$(ECO1_ONLY)
	$(call expect_fail,$< +test=supersteps_clear +period_ns=0.8333,$(BUILD)/supersteps_released/supersteps_clear.log,supersteps_clear on the released RTL,BENCH PASS)
	$(call expect_fail,$< +test=supersteps_clear_release +period_ns=0.8333,$(BUILD)/supersteps_released/supersteps_clear_release.log,supersteps_clear_release on the released RTL,BENCH PASS)
	$(call expect_fail,$< +test=out_of_range +period_ns=0.8333,$(BUILD)/supersteps_released/out_of_range.log,out_of_range on the released RTL,BENCH PASS)

supersteps_clear_selfcheck: supersteps_clear_fault supersteps_clear_released

# Directed runs with stimulus of their own, on the block alone with the reference model
.PHONY: short_core_reset short_core_reset_released short_core_reset_pins short_core_reset_selfcheck \
	apply_rate_fp32_row apply_rate_fp32_row_selfcheck

DIRECTED_BENCH := $(SOURCES)/tb/louver_model.sv $(CURDIR)/louver_directed_tb.sv

$(BUILD)/directed/sim: $(RTL) $(DIRECTED_BENCH)
	@mkdir -p $(BUILD)/directed
	$(VERILATE) $(VFLAGS) --top-module louver_directed_tb $(RTL) $(DIRECTED_BENCH) \
	  --Mdir $(BUILD)/directed -o sim > $(BUILD)/directed/build.log 2>&1 || { tail -n 20 $(BUILD)/directed/build.log; exit 1; }

# One-cycle core reset in APPLY, in a load and in a drain. Every port gives its 8 credits at edges 6
# to 13 after the edge behind which the reset falls, and no handshake completes and no partition pin
# register is set from the reset on.
short_core_reset: $(BUILD)/directed/sim
	$(call expect_pass,$< +test=short_core_reset,$(BUILD)/directed/short_core_reset.log,short_core_reset)
	@grep -h '^FIGURE' $(BUILD)/directed/short_core_reset.log

# The same on a copy whose port handshakes are gated by the reset synchronizer alone, as released.
# The gate then opens two edges before the spine reset clears the handshake registers. Each part
# runs alone, because the ports' own assertions stop the run at that edge.
RELEASED_GATE_EDIT := s/assign port_enable = core_rst_sync_n \&\& spine_rst_n;/assign port_enable = core_rst_sync_n;/
RELEASED_ERROR_apply := apply: port [0-7] ig_credit high at edge 3,
RELEASED_ERROR_load := load: ld_in_ready high at edge 3 with no load open, and the load beat offered was taken
RELEASED_ERROR_drain := drain: ld_out_valid high at edge 3 with no drain open, and the drain beat was taken
RELEASED_ASSERTION_apply := u_ingress_port
RELEASED_ASSERTION_load := u_ld_port
RELEASED_ASSERTION_drain := u_ld_port

$(BUILD)/short_core_reset_released/sim: $(RTL) $(DIRECTED_BENCH)
	@rm -rf $(BUILD)/short_core_reset_released && mkdir -p $(BUILD)/short_core_reset_released/rtl
	@cp $(SOURCES)/rtl/*.sv $(BUILD)/short_core_reset_released/rtl/
	@sed -i "$(RELEASED_GATE_EDIT)" $(BUILD)/short_core_reset_released/rtl/louver_src.sv
	@! cmp -s $(SOURCES)/rtl/louver_src.sv $(BUILD)/short_core_reset_released/rtl/louver_src.sv \
	  && grep -q '^  assign port_enable = core_rst_sync_n;$$' $(BUILD)/short_core_reset_released/rtl/louver_src.sv \
	  || { echo "FAIL  short_core_reset_released: the port gate was not found in louver_src.sv"; exit 1; }
	$(VERILATE) $(VFLAGS) --top-module louver_directed_tb $(subst $(SOURCES)/rtl/,$(BUILD)/short_core_reset_released/rtl/,$(RTL)) \
	  $(DIRECTED_BENCH) --Mdir $(BUILD)/short_core_reset_released -o sim > $(BUILD)/short_core_reset_released/build.log 2>&1 \
	  || { tail -n 20 $(BUILD)/short_core_reset_released/build.log; exit 1; }

short_core_reset_released: $(BUILD)/short_core_reset_released/sim
	@for part in apply load drain; do log=$(BUILD)/short_core_reset_released/$$part.log; \
	  $< +test=short_core_reset +part=$$part > $$log 2>&1; \
	  if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then \
	    echo "FAIL  short_core_reset ($$part) passed on the released port gate"; exit 1; fi; \
	  case $$part in apply) error='$(RELEASED_ERROR_apply)'; instance=$(RELEASED_ASSERTION_apply) ;; \
	    load) error='$(RELEASED_ERROR_load)'; instance=$(RELEASED_ASSERTION_load) ;; \
	    *) error='$(RELEASED_ERROR_drain)'; instance=$(RELEASED_ASSERTION_drain) ;; esac; \
	  grep -q "^ERROR: .*$$error" $$log && grep -q "$$instance" $$log \
	    || { tail -n 8 $$log; echo "FAIL  short_core_reset ($$part) failed on the released port gate, but not at edge 3 with the port's assertion"; exit 1; }; \
	  echo "pass  short_core_reset ($$part) fails on the released port gate"; \
	  grep -h "^ERROR: .*edge 3" $$log | sed 's/^ERROR: [0-9.]* ns: /      /' | sort -u | head -n 8; \
	done

# The same on a copy whose partition pin registers keep taking the update link and the lane while
# the partition is in reset
PIN_RESET_EDIT := s/^      link_valid <= 1'b0;/      link_valid <= upd_valid;/; s/^      request_valid <= 1'b0;/      request_valid <= lane_valid;/

$(BUILD)/short_core_reset_pins/sim: $(RTL) $(DIRECTED_BENCH)
	@rm -rf $(BUILD)/short_core_reset_pins && mkdir -p $(BUILD)/short_core_reset_pins/rtl
	@cp $(SOURCES)/rtl/*.sv $(BUILD)/short_core_reset_pins/rtl/
	@sed -i "$(PIN_RESET_EDIT)" $(BUILD)/short_core_reset_pins/rtl/louver_bank.sv
	@[ "$$(grep -c '^      link_valid <= upd_valid;$$' $(BUILD)/short_core_reset_pins/rtl/louver_bank.sv)" = 2 ] \
	  && [ "$$(grep -c '^      request_valid <= lane_valid;$$' $(BUILD)/short_core_reset_pins/rtl/louver_bank.sv)" = 2 ] \
	  || { echo "FAIL  short_core_reset_pins: the pin register resets were not found in louver_bank.sv"; exit 1; }
	$(VERILATE) $(VFLAGS) --top-module louver_directed_tb $(subst $(SOURCES)/rtl/,$(BUILD)/short_core_reset_pins/rtl/,$(RTL)) \
	  $(DIRECTED_BENCH) --Mdir $(BUILD)/short_core_reset_pins -o sim > $(BUILD)/short_core_reset_pins/build.log 2>&1 \
	  || { tail -n 20 $(BUILD)/short_core_reset_pins/build.log; exit 1; }

short_core_reset_pins: $(BUILD)/short_core_reset_pins/sim
	$(call expect_fail,$< +test=short_core_reset,$(BUILD)/short_core_reset_pins/run.log,short_core_reset_pins,BENCH PASS)
	@grep -q '^ERROR: .*apply: partition pin registers at edge 3 hold link_valid [01]*1' $(BUILD)/short_core_reset_pins/run.log \
	  && grep -q '^ERROR: .*load: partition pin registers at edge 3 hold .* request_valid [01]*1' $(BUILD)/short_core_reset_pins/run.log \
	  || { echo "FAIL  short_core_reset_pins failed, but not on the link and lane pin registers at edge 3"; exit 1; }

# The reset's own placement, and the traffic that each part needs at the reset
short_core_reset_selfcheck: $(BUILD)/directed/sim short_core_reset_released short_core_reset_pins
	$(call expect_fail,$< +test=short_core_reset +part=apply +assert_lead_ps=100 +release_lag_ps=100,$(BUILD)/directed/placement_bad.log,short_core_reset reset placement,BENCH PASS)
	@grep -q "^ERROR: .*e0 sampled the synchronized reset low" $(BUILD)/directed/placement_bad.log \
	  && grep -q "^ERROR: .*first flop sampled 0 at e1" $(BUILD)/directed/placement_bad.log \
	  || { echo "FAIL  short_core_reset failed, but not on the reset's placement against e0 and e1"; exit 1; }
	$(call expect_fail,$< +test=short_core_reset +no_traffic,$(BUILD)/directed/traffic_bad.log,short_core_reset traffic at the reset,BENCH PASS)
	@grep -q "^ERROR: .*apply: port 0 has no credits outstanding" $(BUILD)/directed/traffic_bad.log \
	  && grep -q "^ERROR: .*load: no load in progress" $(BUILD)/directed/traffic_bad.log \
	  && grep -q "^ERROR: .*drain: no drain beat waiting" $(BUILD)/directed/traffic_bad.log \
	  || { echo "FAIL  short_core_reset failed, but not on the missing traffic"; exit 1; }

# Back-to-back FP32 adds to one row of each bin, 63 to a bin in every bank, against the same with the
# row alternating between two rows. Each bank's apply write port must carry its 504 updates within
# 544 cycles, and every row must drain as the model computes it.
apply_rate_fp32_row: $(BUILD)/directed/sim
	@$< +test=$@ > $(BUILD)/directed/$@.log 2>&1; grep -h '^FIGURE' $(BUILD)/directed/$@.log; \
	  if grep -v '^- ' $(BUILD)/directed/$@.log | tail -n 1 | grep -qx 'BENCH PASS'; then echo "pass  $@"; \
	  else grep '^ERROR' $(BUILD)/directed/$@.log | head -n 4; echo "FAIL  $@"; exit 1; fi

# The model comparison, with one update left out of the model
apply_rate_fp32_row_selfcheck: $(BUILD)/directed/sim
	$(call expect_fail,$< +test=apply_rate_fp32_row +model_skip=0,$(BUILD)/directed/apply_rate_model_bad.log,apply_rate_fp32_row model check,BENCH PASS)
	@grep -q '^ERROR: .*drain local row' $(BUILD)/directed/apply_rate_model_bad.log \
	  || { echo "FAIL  apply_rate_fp32_row failed, but not on drained data"; exit 1; }

clean:
	rm -rf $(BUILD)
