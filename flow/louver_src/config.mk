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
# The outline and the spine were fixed at RTL freeze (Top-level floorplan): the die, its northeast
# notch, the spine's band and the east segment's top edge, in um. The partitions hang off the spine.
export LOUVER_DIE_SIZE = 511.434 393.390
export LOUVER_NOTCH_SIZE = 102.276 98.280
export LOUVER_SPINE_BAND = 127.44 265.95
export LOUVER_EAST_SPINE_TOP = 167.67
export LOUVER_CHANNEL = 12.0
export LOUVER_EDGE = 4.32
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

# Clock tree
# The trunk, H-tree and partition taps are placed by hand, and the tree builder fans out only the
# spine's flops below each column's root and the fabric clock. The spine's flops are then delayed
# to the partitions' sinks, as far behind each partition clock pin as the clock latency budget in the
# partition's constraints.
export LOUVER_SDC = $(LOUVER_ROOT)/constraints/louver_src.sdc
export LOUVER_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export LOUVER_COLUMN_BUFFER = BUFx12_ASAP7_75t_L
export LOUVER_BANK_SDC = $(LOUVER_ROOT)/constraints/louver_bank.sdc
export LOUVER_CLOCK_DELAY_MAX = 16
export LOUVER_PORT_BUFFER = BUFx4_ASAP7_75t_R
export PRE_CTS_TCL = $(LOUVER_FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(LOUVER_FLOW_DIR)/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_ARGS = -clk_nets {core_clk_column0 core_clk_column1 core_clk_column2 core_clk_column3 fabric_clk} \
  -buf_list $(CTS_BUF_LIST) -root_buf $(CTS_BUF_LIST) -max_skew 30 -max_slew 60 -no_timing
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15
# Delay ahead of the first flop of each scan chain, in addition to the repair (post_cts.tcl)
export LOUVER_SCAN_IN_DELAY = BUFx2_ASAP7_75t_R

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(LOUVER_FLOW_DIR)/global_route.tcl

# GDS merge
# The bank's routed layout goes in once it exists, and until then the bank stays an empty cell of
# its abstract.
ifneq ($(wildcard $(BANK_GDS)),)
export ADDITIONAL_GDS += $(BANK_GDS)
else
export GDS_ALLOW_EMPTY = fake.*|$(LOUVER_BANK_MASTER)
endif

# Reports
export PRE_FINAL_REPORT_TCL = $(LOUVER_FLOW_DIR)/final_report.tcl
