# Equivalence check with eqcheck: reference, netlist, hints, job file and run
# The check refuses a path through a symbolic link and inputs in its working folder, so every
# level works in a real folder, with its inputs in in/ one level below.

EQUIV_THREADS := 4
EQUIV_BUDGET ?= 900

# A level compared from reset holds it for 8 ticks, past the two-flop reset synchronizers and the
# spine's two-stage reset pipeline.
EQUIV_RESET_CYCLES := 8

# Reference from the RTL
# $(call equiv_reference,TOP,RTL FILES,BLACK BOXES,LIBERTY FILES,INPUT FOLDER)
# The outputs of EQUIV_REMOVED_OUTPUTS leave the reference, and the pins of EQUIV_BOX_INPUTS leave
# its black boxes.
define equiv_reference
	mkdir -p $(5)
	rm -f $(5)/ref.v $(5)/ref.v.boxes
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(4)) $(addprefix --blackbox ,$(3)) \
		$(addprefix --remove-port ,$(EQUIV_REMOVED_OUTPUTS)) --threads $(EQUIV_THREADS) \
		--findings $(5)/ref.findings -o $(5)/ref.v $(2) > $(5)/ref.log 2>&1 || { tail -20 $(5)/ref.log; false; }
	$(if $(3),tclsh $(TOOLS_DIR)/equiv_box_pins.tcl $(5)/ref.v.boxes '$(3)' '$(EQUIV_BOX_INPUTS)' $(5)/ref.v)
endef

# Hints from the synthesis stages
# $(call equiv_hints,STAGES FOLDER,BLACK BOXES,INPUT FOLDER)
# The stages name the black boxes without declaring them, so each copy gets the reference's
# declarations, with the same pins taken off.
define equiv_hints
	rm -rf $(3)/stages
	cp -r $(1) $(3)/stages
	$(if $(2),tclsh $(TOOLS_DIR)/equiv_box_pins.tcl - '$(2)' '$(EQUIV_BOX_INPUTS)' $(3)/stages/*.v > /dev/null)
	$(if $(2),for stage in $(3)/stages/*.v; do cat $(3)/ref.v.boxes >> $$stage; done)
endef

# Netlist of a saved stage
# $(call equiv_netlist,DATABASE,BLACK BOXES,NETLIST)
equiv_netlist = STAGE_DB=$(1) EQUIV_NETLIST=$(3) EQUIV_BOXES='$(2)' EQUIV_BOX_INPUTS='$(EQUIV_BOX_INPUTS)' \
	EQUIV_REMOVED_OUTPUTS='$(EQUIV_REMOVED_OUTPUTS)' $(PNR_RUN) $(TOOLS_DIR)/equiv_netlist.tcl > $(3).log 2>&1 \
	|| { tail -20 $(3).log; false; }

# Settings of a level's job, by its top module, as KEY=VALUE
# The top's reference holds x (its findings name a memory read and constants), among them ld_port's
# read of drain_buffer past its last entry, so such an x may take any value. With golden_x free the
# search finds no relation within the budget.
EQUIV_JOB_louver_bank :=
EQUIV_JOB_louver_src := golden_x=dont_care

# Job file and run
# $(call equiv_check,WORK FOLDER,TOP,LIBERTY FILES,CLOCKS,RESETS,EXPECTED)
# RESETS and EQUIV_HELD are NAME=VALUE words, and without RESETS the levels are compared from any
# power-up state. EXPECTED is empty, or "difference" for a spoiled netlist.
define equiv_check
	@EQUIV_TOP=$(2) EQUIV_LIBS='$(3)' EQUIV_CLOCKS='$(4)' EQUIV_RESETS='$(5)' EQUIV_HELD='$(EQUIV_HELD)' \
		EQUIV_RESET_CYCLES=$(EQUIV_RESET_CYCLES) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) \
		EQUIV_OPTIONS='$(EQUIV_JOB_$(2))' tclsh $(TOOLS_DIR)/equiv_job.tcl $(1)/job.yaml
	cd $(1) && rm -rf report.json detail.log exit_status result.txt eqcheck.work.* && \
		{ $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > exit_status; }
	@tclsh $(TOOLS_DIR)/equiv_result.tcl $(2) $(1) $(6) > $(1)/result.txt; status=$$?; cat $(1)/result.txt; exit $$status
endef
