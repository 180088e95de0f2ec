# Louver-SRC build: synthesis and layout of the bank partition and the top

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ROOT)/tools/tools.mk

# No bytecode folders beside the scripts
export PYTHONDONTWRITEBYTECODE := 1

BUILD := $(ROOT)/build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

.DEFAULT_GOAL := bank-b-place
.PHONY: FORCE model bank-synth bank-floorplan bank-place bank-abstract top-synth top-floorplan \
	top-place

# Cell libraries at the slow corner, all three thresholds
VTS := RVT LVT SLVT
STD_LIBS_SLOW := $(foreach vt,$(VTS), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

MEMORIES := fakeram_256x64 fakeregfile_128x64
MEMORY_LIBS := $(MEMORIES:%=$(LIB_DIR)/%.lib)

# Cells kept out
# The platform's weak cells stay out as in its own flow. DFFHQx4 and DFFLQx4 have no scan twin.
# Synthesis also keeps to plain flops, which the floorplan step swaps for scan flops.
DONT_USE_FLOW := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*
DONT_USE_SYNTH := $(DONT_USE_FLOW) SDF*

# Sources
RTL_PACKAGE := rtl/louver_pkg.sv
SRC_RTL := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
SPINE_MODULES := louver_src ingress_port butterfly_switch spine_pipe ld_port ahb_slave cfg_regs \
	cdc_handshake reset_sync
# The bank partition in two revisions. Revision B, in rtl/, gates each SRAM clock pin with the SRAM's
# enable. Revision A is the partition as released up to release 1.3, whose pins, pin order and
# outline the partition's frozen check holds revision B to; its five files that revision B changed
# stay in rtl/revision_a/, and it leaves out the SRAM gate's wrapper. BANK_REVISION picks the one
# that $(BANK) is built from.
BANK_RTL_B := $(filter-out $(SPINE_MODULES:%=rtl/%.sv),$(SRC_RTL))
REVISION_A_FILES := $(sort $(wildcard rtl/revision_a/*.sv))
BANK_RTL_A := $(foreach file,$(filter-out rtl/sram_clock_gate.sv,$(BANK_RTL_B)), \
	$(or $(filter rtl/revision_a/$(notdir $(file)),$(REVISION_A_FILES)),$(file)))
BANK_REVISION ?= A
BANK_RTL = $(BANK_RTL_$(BANK_REVISION))

BANK_SDC := constraints/louver_bank.sdc
SRC_SDC := constraints/louver_src.sdc

# Stage inputs by content
# A stage's digest file is rewritten only when the digest changes, and the stage depends on that
# file's date, so a checkout or a new session that leaves the contents alone reruns nothing. Files
# are named relative to the build folder or the checkout, so a build that is moved, or read from
# another checkout with BUILD=, keeps its digests.
define digest
	@mkdir -p $(@D)
	@{ cd $(ROOT) && sha256sum $(1) > $@.files && sed 's|  $(BUILD)/|  BUILD/|; s|  $(ROOT)/|  |' $@.files \
		&& printf '%s\n' '$(2)'; } > $@.new
	@rm -f $@.files
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Hooks that the floorplan and placement stages read; checks and reports beside them don't count
FLOW_SCRIPTS := flow/common/asap7.mk flow/common/scan_swap.tcl flow/common/scan_stitch.tcl
SYNTH_INPUTS := tools/tools.mk $(SYNTH_TCL) flow/common/count_cells.py
SYNTH_SETTINGS := $(TOOL_VERSIONS) $(STD_LIBS_SLOW) $(DONT_USE_SYNTH) $(THREADS)

# Reports and views of a saved stage
# $(call stage_report,DATABASE,SDC,LIBERTY FILES): cell mix and setup timing at the slow corner
define stage_report
	FLOW_HOME=$(FLOW_HOME) STAGE_DB=$(1) DESIGN_SDC=$(ROOT)/$(2) CORNER_LIBS='$(3)' \
		$(PNR_RUN) flow/common/stage_report.tcl > $@.log 2>&1 || (tail -20 $@.log; false)
	mv $@.log $@
	grep -E '^(cells|wns|tns|worst)' $@
endef

# $(call stage_def,DATABASE): the stage as DEF, for sign-off's early run and for pictures
define stage_def
	STAGE_DB=$(1) STAGE_DEF=$@ $(PNR_RUN) flow/common/write_def.tcl > $@.log 2>&1 || (tail -20 $@.log; false)
	rm -f $@.log
endef

# Bank partition
BANK := $(BUILD)/louver_bank
BANK_NETLIST := $(BANK)/synth/louver_bank.v
BANK_RESULTS := $(BANK)/orfs/results/asap7/louver_bank/base
BANK_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(ROOT)/flow/louver_bank/config.mk WORK_HOME=$(BANK)/orfs $(BANK_FLOW_HOOKS_$(BANK_REVISION)) \
	LOUVER_ROOT=$(ROOT) SYNTH_NETLIST_FILES=$(BANK_NETLIST) DONT_USE_CELLS='$(DONT_USE_FLOW)'

$(BANK)/synth/inputs.sha256: FORCE
	$(call digest,$(BANK_RTL) $(BANK_SDC) $(SYNTH_INPUTS),$(SYNTH_SETTINGS) $(MEMORY_LIBS))

$(BANK_NETLIST): $(BANK)/synth/inputs.sha256
	rm -rf $(BANK)/synth/stages
	$(call synthesize,louver_bank,$(BANK_RTL),$(BANK_SDC),$(BANK)/synth,,$(MEMORY_LIBS))

# Cells and the synthesized area against the corrected plan of about 6,000 cells
$(BANK)/cells.rpt: $(BANK_NETLIST) flow/common/count_cells.py
	python3 flow/common/count_cells.py --level louver_bank --planned 6000 --ceiling 12000 \
		$(BANK_NETLIST) --liberty $(STD_LIBS_SLOW) $(MEMORY_LIBS) > $@.new
	mv $@.new $@
	cat $@

bank-synth: $(BANK_NETLIST) $(BANK)/cells.rpt

BANK_FLOW_SCRIPTS = $(filter-out %/abstract.tcl,$(wildcard flow/louver_bank/*.tcl flow/louver_bank/*.mk)) \
	$(BANK_FLOW_SCRIPTS_$(BANK_REVISION))
# Revision B's clock tree hooks place the SRAM gates at their pins in place of revision A's buffers.
BANK_FLOW_SCRIPTS_B = $(wildcard flow/louver_bank/revision_b/*.tcl)
BANK_FLOW_HOOKS_B = PRE_CTS_TCL=$(ROOT)/flow/louver_bank/revision_b/pre_cts.tcl \
	POST_CTS_TCL=$(ROOT)/flow/louver_bank/revision_b/post_cts.tcl

$(BANK)/floorplan.sha256: $(BANK_NETLIST) FORCE
	$(call digest,$(BANK_NETLIST) $(BANK_SDC) tools/tools.mk $(FLOW_SCRIPTS) $(BANK_FLOW_SCRIPTS), \
		$(TOOL_VERSIONS) $(DONT_USE_FLOW) $(THREADS))

$(BANK_RESULTS)/2_floorplan.odb: $(BANK)/floorplan.sha256
	$(BANK_FLOW) $(FLOW_FLOORPLAN_STEPS)

bank-floorplan: $(BANK_RESULTS)/2_floorplan.odb

$(BANK)/place.sha256: $(BANK)/floorplan.sha256 FORCE
	$(call digest,$(BANK)/floorplan.sha256,place)

$(BANK_RESULTS)/3_place.odb: $(BANK)/place.sha256 $(BANK_RESULTS)/2_floorplan.odb
	$(BANK_FLOW) $(FLOW_PLACE_STEPS)

$(BANK)/place.rpt: $(BANK_RESULTS)/3_place.odb
	$(call stage_report,$<,$(BANK_SDC),$(STD_LIBS_SLOW) $(MEMORY_LIBS))

$(BANK)/placed.def: $(BANK_RESULTS)/3_place.odb
	$(call stage_def,$<)

bank-place: $(BANK_RESULTS)/3_place.odb $(BANK)/place.rpt $(BANK)/placed.def

# Bank abstract for the top
# Each corner's timing view comes from a session of its own with no port drivers in the SDC. The flow
# reads the slow and fast views, and sign-off also the typical one. The views follow the content of
# the database that they are written from.
BANK_ABSTRACT_STAGE ?= 6_final
BANK_LEF := $(BANK)/abstract/louver_bank.lef
BANK_LIB_SLOW := $(BANK)/abstract/louver_bank_slow.lib
BANK_LIB_FAST := $(BANK)/abstract/louver_bank_fast.lib
BANK_LIB_TYPICAL := $(BANK)/abstract/louver_bank_typical.lib
STD_LIBS_FAST = $(subst _SS_,_FF_,$(STD_LIBS_SLOW))
STD_LIBS_TYPICAL = $(subst _SS_,_TT_,$(STD_LIBS_SLOW))

$(BANK)/abstract.sha256: $(BANK_RESULTS)/$(BANK_ABSTRACT_STAGE).odb FORCE
	$(call digest,$(BANK_RESULTS)/$(BANK_ABSTRACT_STAGE).odb $(BANK_SDC) flow/louver_bank/abstract.tcl,$(BANK_ABSTRACT_STAGE))

# $(call bank_view,CELL LIBERTY FILES,VIEW,LOG NAME,MORE SETTINGS)
bank_view = FLOW_HOME=$(FLOW_HOME) STAGE_DB=$(BANK_RESULTS)/$(BANK_ABSTRACT_STAGE).odb \
	DESIGN_SDC=$(ROOT)/$(BANK_SDC) PORT_DRIVER= CORNER_LIBS='$(1) $(MEMORY_LIBS)' VIEW_LIB=$(2) $(4) \
	$(PNR_RUN) flow/louver_bank/abstract.tcl > $(BANK)/abstract/$(3).log 2>&1 \
	|| (tail -20 $(BANK)/abstract/$(3).log; false)

$(BANK_LIB_SLOW) $(BANK_LIB_FAST) $(BANK_LIB_TYPICAL) $(BANK_LEF) &: $(BANK)/abstract.sha256
	mkdir -p $(BANK)/abstract
	$(call bank_view,$(STD_LIBS_SLOW),$(BANK_LIB_SLOW),slow,VIEW_LEF=$(BANK_LEF))
	$(call bank_view,$(STD_LIBS_FAST),$(BANK_LIB_FAST),fast)
	$(call bank_view,$(STD_LIBS_TYPICAL),$(BANK_LIB_TYPICAL),typical)

bank-abstract: $(BANK_LIB_SLOW) $(BANK_LIB_FAST) $(BANK_LIB_TYPICAL) $(BANK_LEF)

# Partition of release 1.3
# The released partition's routed database after power recovery (mk/bank_power.mk). Nothing else
# reads it since release 1.4.
RECOVERED := $(BUILD)/louver_bank_recovered
RECOVERED_RESULTS := $(RECOVERED)/orfs/results/asap7/louver_bank/base
RECOVERED_REPORTS := $(RECOVERED)/orfs/reports/asap7/louver_bank/base
RECOVERED_FINAL := $(RECOVERED)/final
RECOVERED_LEF := $(RECOVERED)/abstract/louver_bank.lef
RECOVERED_LIB_SLOW := $(RECOVERED)/abstract/louver_bank_slow.lib
RECOVERED_LIB_FAST := $(RECOVERED)/abstract/louver_bank_fast.lib
RECOVERED_LIB_TYPICAL := $(RECOVERED)/abstract/louver_bank_typical.lib

# Partition revision B of release 1.4 (mk/bank_b.mk), which sign-off, the tops' GDS merges, flat
# timing and the hand-off read
BANK_B := $(BUILD)/louver_bank_b
BANK_B_RESULTS := $(BANK_B)/orfs/results/asap7/louver_bank/base
BANK_B_REPORTS := $(BANK_B)/orfs/reports/asap7/louver_bank/base
BANK_B_FINAL := $(BANK_B)/final
BANK_B_LEF := $(BANK_B)/abstract/louver_bank.lef
BANK_B_LIB_SLOW := $(BANK_B)/abstract/louver_bank_slow.lib
BANK_B_LIB_FAST := $(BANK_B)/abstract/louver_bank_fast.lib
BANK_B_LIB_TYPICAL := $(BANK_B)/abstract/louver_bank_typical.lib
BANK_B_VIEWS := $(BANK_B_FINAL)/louver_bank.def $(BANK_B_FINAL)/louver_bank.gds $(BANK_B_LEF) \
	$(BANK_B_LIB_SLOW) $(BANK_B_LIB_FAST) $(BANK_B_LIB_TYPICAL)


# Top level
# The bank is a black box given by partition revision B's abstract. The top's config.mk reads it
# through ADDITIONAL_LEFS += $(BANK_LEF), ADDITIONAL_LIBS += $(BANK_LIB_SLOW),
# SLOW_LIB_FILES += $(BANK_LIB_SLOW) and FAST_LIB_FILES += $(BANK_LIB_FAST), which the top's
# rules set to these. The typical view is for sign-off alone.
TOP_BANK_LEF := $(BANK_B_LEF)
TOP_BANK_LIB_SLOW := $(BANK_B_LIB_SLOW)
TOP_BANK_LIB_FAST := $(BANK_B_LIB_FAST)
TOP_BANK_LIB_TYPICAL := $(BANK_B_LIB_TYPICAL)
TOP := $(BUILD)/louver_src
TOP_NETLIST := $(TOP)/synth/louver_src.v
TOP_RESULTS := $(TOP)/orfs/results/asap7/louver_src/base
# The top after functional ECO 1 (mk/eco.mk), made from the top's final database
ECO1 := $(BUILD)/eco1
ECO1_WORK := $(ECO1)/orfs
ECO1_RESULTS := $(ECO1_WORK)/results/asap7/louver_src/base
ECO1_FINAL := $(ECO1)/final

TOP_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(ROOT)/flow/louver_src/config.mk WORK_HOME=$(TOP)/orfs \
	LOUVER_ROOT=$(ROOT) SYNTH_NETLIST_FILES=$(TOP_NETLIST) DONT_USE_CELLS='$(DONT_USE_FLOW)' \
	BANK_LEF=$(TOP_BANK_LEF) BANK_LIB_SLOW=$(TOP_BANK_LIB_SLOW) BANK_LIB_FAST=$(TOP_BANK_LIB_FAST)

$(TOP)/synth/inputs.sha256: $(TOP_BANK_LIB_SLOW) FORCE
	$(call digest,$(SRC_RTL) $(SRC_SDC) $(SYNTH_INPUTS) $(TOP_BANK_LIB_SLOW),$(SYNTH_SETTINGS) $(MEMORY_LIBS))

$(TOP_NETLIST): $(TOP)/synth/inputs.sha256
	rm -rf $(TOP)/synth/stages
	$(call synthesize,louver_src,$(SRC_RTL),$(SRC_SDC),$(TOP)/synth,louver_bank,$(MEMORY_LIBS) $(TOP_BANK_LIB_SLOW))

$(TOP)/cells.rpt: $(TOP_NETLIST) flow/common/count_cells.py
	python3 flow/common/count_cells.py --level louver_src --planned 35000 --ceiling 70000 \
		$(TOP_NETLIST) > $@.new
	mv $@.new $@
	cat $@

top-synth: $(TOP_NETLIST) $(TOP)/cells.rpt

$(TOP)/floorplan.sha256: $(TOP_NETLIST) $(TOP_BANK_LEF) $(TOP_BANK_LIB_FAST) FORCE
	$(call digest,$(TOP_NETLIST) $(TOP_BANK_LEF) $(TOP_BANK_LIB_SLOW) $(TOP_BANK_LIB_FAST) $(SRC_SDC) tools/tools.mk \
		$(FLOW_SCRIPTS) $(wildcard flow/louver_src/*.tcl flow/louver_src/*.mk),$(TOOL_VERSIONS) $(DONT_USE_FLOW) $(THREADS))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP)/floorplan.sha256
	$(TOP_FLOW) $(FLOW_FLOORPLAN_STEPS)

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP)/place.sha256: $(TOP)/floorplan.sha256 FORCE
	$(call digest,$(TOP)/floorplan.sha256,place)

$(TOP_RESULTS)/3_place.odb: $(TOP)/place.sha256 $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) $(FLOW_PLACE_STEPS)

$(TOP)/place.rpt: $(TOP_RESULTS)/3_place.odb
	$(call stage_report,$<,$(SRC_SDC),$(STD_LIBS_SLOW) $(MEMORY_LIBS) $(TOP_BANK_LIB_SLOW))

$(TOP)/placed.def: $(TOP_RESULTS)/3_place.odb
	$(call stage_def,$<)

top-place: $(TOP_RESULTS)/3_place.odb $(TOP)/place.rpt $(TOP)/placed.def

# Protocol models
model:
	$(MAKE) -C model

# Back-end stages, checks and CI, one include each
include $(sort $(wildcard $(ROOT)/mk/*.mk))
