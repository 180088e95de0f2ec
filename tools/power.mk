# Synthesis for power and the workload dump that it reads

SYNTH_POWER_TCL := tools/synth_power.tcl

# $(call workload_dump,FILE LIST,TOP,PLUSARGS,VCD): one testbench run with every signal dumped
workload_dump = $(SIM) sim -f $(1) --top $(2) $(3) -vcd $(4)

# $(call synthesize_power,TOP,RTL FILES,SDC,OUTPUT FOLDER,MORE LIBERTY FILES,VCD,SCOPE,CLOCK,GATE CELL)
# The scope is the partition's instance in the dump, as tb/dut/u_part.
synthesize_power = mkdir -p $(4) && \
	SYNTH_TOP=$(1) SYNTH_RTL='$(2)' SYNTH_SDC=$(abspath $(3)) SYNTH_OUT_DIR=$(4) SYNTH_BLACKBOX='' \
	SYNTH_LIBS='$(STD_LIBS_SLOW) $(5)' SYNTH_DONT_USE='$(DONT_USE_SYNTH)' SYNTH_THREADS=$(THREADS) \
	SYNTH_ACTIVITY=$(strip $(6)) SYNTH_ACTIVITY_SCOPE=$(strip $(7)) \
	SYNTH_ACTIVITY_CLOCK=$(strip $(8)) SYNTH_CLOCK_GATE=$(strip $(9)) \
	$(SYNTH) $(TOOLS_DIR)/synth_power.tcl > $(4)/synth.log 2>&1 || { tail -40 $(4)/synth.log; false; }

# Gate-level simulation in four states that also writes one instance's switching activity as SAIF:
# $(call gate_activity_sim,SAIF FILE,INSTANCE PATH), then the top module and the source files
gate_activity_sim = $(SIM) sim -nospecify --threads $(THREADS) --activity $(1) --activity-scope $(2) --top
