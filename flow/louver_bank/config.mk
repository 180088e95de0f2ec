# Bank partition layout settings

include $(LOUVER_ROOT)/flow/common/asap7.mk

export DESIGN_NAME = louver_bank
export DESIGN_NICKNAME = louver_bank
export LOUVER_SDC = $(LOUVER_ROOT)/constraints/louver_bank.sdc
export SDC_FILE = $(LOUVER_SDC)
export LOUVER_BANK = $(LOUVER_ROOT)/flow/louver_bank

# Floorplan
# The SRAMs' rows set the width: eight destination SRAMs (8 x 8.36 um) with four pin channels of
# 4.07 um, and above them four bin SRAMs (4 x 16.72 um) with two of 8.04 um, their pairs 0.2 um apart.
# The height gives the specified 62% start utilization: the synthesized cells and SRAMs take 5,780
# um2, and 112.32 um is the multiple of both the row and the M4 pitch nearest 9,323 um2 of core, so
# the SRAM pins sit on M4 tracks. The rows leave a 34.56 um strip for the logic along the port edge.
export DIE_AREA = 0 0 83.16 112.32
export CORE_AREA = 0 0 83.16 112.32
export POST_FLOORPLAN_TCL = $(LOUVER_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LOUVER_BANK)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(LOUVER_BANK)/sram_track_snap.tcl
# Rows come within 0.54 um of the SRAMs' pin sides, so the narrow channels keep rows for the clock
# buffer and the hold buffers at the SRAM pins.
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(LOUVER_BANK)/pdn.tcl
export POST_PDN_TCL = $(LOUVER_BANK)/pins.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.45
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LOUVER_BANK)/channel_blockages.tcl
export POST_GLOBAL_PLACE_TCL = $(LOUVER_COMMON)/scan_stitch.tcl
export SCAN_CHAINS = 4

# Clock tree
# The tree is BUFx12 on M5. Each SRAM clock pin sits behind a cell of its own at the pin, which is
# the tree's sink: in revision B, which the build lays out, the SRAM's clock gate (the hooks in
# revision_b/); in revision A, a buffer (pre_cts.tcl). The tree's buffers are LVT, since the
# partition's clock latency budget in its constraints is 140 ps slow and 83 ps fast, and an RVT tree
# was estimated at 245 ps at the slow corner. Timing is repaired once the tree stands. The tree builder's own options come in
# LOUVER_TREE_OPTIONS.
export PRE_CTS_TCL = $(LOUVER_BANK)/pre_cts.tcl
export POST_CTS_TCL = $(LOUVER_BANK)/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_ARGS = -buf_list $(CTS_BUF_LIST) -root_buf $(CTS_BUF_LIST) -sink_clustering_enable -repair_clock_nets \
	$(LOUVER_TREE_OPTIONS)
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
