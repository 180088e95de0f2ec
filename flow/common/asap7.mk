# Flow settings shared by both levels

export PLATFORM = asap7

# Thresholds and corners
# The first threshold gives the tie, tap and filler cells; synthesis has already mixed all three.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast

# SRAMs
LOUVER_MEMORIES = fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS += $(foreach memory,$(LOUVER_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS += $(foreach memory,$(LOUVER_MEMORIES),$(LIB_DIR)/$(memory).lib)

# The SRAMs have one typical view, which serves both corners under the SDC's wider derate.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach memory,$(LOUVER_MEMORIES),$(LIB_DIR)/$(memory).lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach memory,$(LOUVER_MEMORIES),$(LIB_DIR)/$(memory).lib)
export GDS_ALLOW_EMPTY = fake.*

# Hook scripts shared by both levels
export LOUVER_COMMON = $(LOUVER_ROOT)/flow/common
