# Registers that an ECO changes, from one module synthesized as released against its patched RTL
# The released module is synthesized alone with the top's libraries, the patched RTL is written as the
# reference, and eqcheck compares them with the registers paired by name. The differences it proves
# name each register whose next state the patch changes, with the inputs that show it.

# $(call eco_cone,MODULE,RELEASED FILES,PATCHED FILES,WORK FOLDER,REPORT)
define eco_cone
	rm -rf $(4) && mkdir -p $(4)/in
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(STD_LIBS_SLOW)) -o $(4)/in/ref.v $(3) > $(4)/ref.log 2>&1 \
		|| { tail -20 $(4)/ref.log; false; }
	$(SYNTH) --top $(1) $(addprefix --lib ,$(STD_LIBS_SLOW)) $(addprefix --dont-use ,$(DONT_USE_SYNTH)) \
		--same-polarity --threads $(THREADS) -o $(4)/in/released.v $(2) > $(4)/synth.log 2>&1 \
		|| { tail -20 $(4)/synth.log; false; }
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/released.v']" \
		"verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" \
		"liberty_files: [$(foreach lib,$(STD_LIBS_SLOW),'$(lib)',)]" "coarse_cells: true" "control_rule: off" \
		"clock: ['clk']" "registers: paired" "max_reported_differences: 1000" "threads: $(EQUIV_THREADS)" "budget_wall_s: 300" \
		"report_json: 'report.json'" "log_file: 'detail.log'" | sed 's/,\]$$/]/' > $(4)/job.yaml
	cd $(4) && { $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > exit_status; }
	tclsh $(TOOLS_DIR)/eco_cone.tcl $(4) > $(5)
endef
