# Top level louver_src: floorplan, pins, partitions, power grid and placement

$(foreach var,LOUVER_ROOT SYNTH_NETLIST_FILES BANK_LEF BANK_LIB_SLOW BANK_LIB_FAST,\
  $(if $($(var)),,$(error $(var) is not set)))

include $(LOUVER_ROOT)/flow/common/asap7.mk

export DESIGN_NAME = louver_src
export DESIGN_NICKNAME = louver_src
export SDC_FILE ?= $(LOUVER_ROOT)/constraints/louver_src.sdc
export LOUVER_FLOW_DIR = $(LOUVER_ROOT)/flow/louver_src

# Bank partition abstract
export LOUVER_BANK_MASTER = louver_bank
export ADDITIONAL_LEFS += $(BANK_LEF)
export ADDITIONAL_LIBS += $(BANK_LIB_SLOW)
export SLOW_LIB_FILES += $(BANK_LIB_SLOW)
export FAST_LIB_FILES += $(BANK_LIB_FAST)

# Floorplan
export LOUVER_CHANNEL = 12.0
export LOUVER_EDGE = 4.32
export LOUVER_ASPECT = 1.3
export LOUVER_EAST_SPINE_MIN = 40.0
export LOUVER_SPINE_UTILIZATION = 0.5
export LOUVER_CORE_SPACE = 1.08
export PRE_FLOORPLAN_TCL = $(LOUVER_FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(LOUVER_COMMON)/scan_swap.tcl

# Pins
export LOUVER_PIN_LENGTH = 0.24
export LOUVER_PIN_CLEARANCE = 1.0
export FOOTPRINT_TCL = $(LOUVER_FLOW_DIR)/pins.tcl

# Partitions, rows and taps
export MACRO_PLACEMENT_TCL = $(LOUVER_FLOW_DIR)/partitions.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export LOUVER_ROW_MIN_WIDTH = 14.0
export TAPCELL_TCL = $(LOUVER_FLOW_DIR)/rows.tcl

# Power grid
export LOUVER_BUMP_PITCH = 50.0
export PDN_TCL = $(LOUVER_FLOW_DIR)/pdn.tcl

# Placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export GPL_TIMING_DRIVEN = 1
# Over the partitions only M7 is free, which the placer's congestion estimate reads as overflow in a
# quarter of the tiles however the spine's cells are spread, so its routability mode never settled.
# Global route judges congestion instead.
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(LOUVER_FLOW_DIR)/scan_stitch.tcl

# Reports
export PRE_FINAL_REPORT_TCL = $(LOUVER_FLOW_DIR)/final_report.tcl
