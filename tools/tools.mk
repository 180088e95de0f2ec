# Tool names and options, kept apart so that a change of tools touches only this folder

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

SYNTH := gatesyn
PNR   := /usr/local/bin/laypnr
SIM   := poppy
EQUIV := eqcheck

# Four threads a run, so that two runs fit side by side and results repeat
THREADS ?= 4

# Two-state simulation builds, which take Verilator's options
VERILATE := $(SIM) verilate

# Four-state simulation: $(call four_state_sim,FILE LIST,TOP,PLUSARGS)
four_state_sim = $(SIM) sim -f $(1) --top $(2) $(3)

TOOL_VERSIONS := $(shell $(SYNTH) --version; $(PNR) --version)

# Synthesis of one level
# $(call synthesize,TOP,RTL FILES,SDC,OUTPUT FOLDER,BLACK BOXES,MORE LIBERTY FILES)
# The cell libraries (STD_LIBS_SLOW) and DONT_USE_SYNTH come from the Makefile.
SYNTH_TCL := tools/synth.tcl
synthesize = mkdir -p $(4) && \
	SYNTH_TOP=$(1) SYNTH_RTL='$(2)' SYNTH_SDC=$(abspath $(3)) SYNTH_OUT_DIR=$(4) SYNTH_BLACKBOX='$(5)' \
	SYNTH_LIBS='$(STD_LIBS_SLOW) $(6)' SYNTH_DONT_USE='$(DONT_USE_SYNTH)' SYNTH_THREADS=$(THREADS) \
	$(SYNTH) $(TOOLS_DIR)/synth.tcl > $(4)/synth.log 2>&1 || { tail -40 $(4)/synth.log; false; }

# Layout: the flow's own make, run on the router
# The flow's synthesis step only copies SYNTH_NETLIST_FILES into place. Its do- steps run
# unconditionally, since the Makefile decides by content when a stage is out of date. They run one
# at a time (-j1), since the flow's Makefile doesn't order the do- steps of one call, and a parallel
# build would otherwise start fill before detailed routing has written its database.
FLOW_HOME ?= /opt/orfs/flow
FLOW_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	OPENROAD_EXE=$(PNR) NUM_CORES=$(THREADS)
FLOW_FLOORPLAN_STEPS := do-yosys do-1_synth do-floorplan
FLOW_PLACE_STEPS := do-place

# A session of the router on a script of our own
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# Gate-level simulation in four states with the kit's cell models and their timing off. The
# testbench's top module and the source files follow.
GATE_SIM = $(SIM) sim -nospecify --top
