# Equivalence check of each level's last netlist against the RTL

include $(TOOLS_DIR)/equiv.mk

.PHONY: equiv equiv-bank equiv-top equiv-selftest

# The check refuses a path through the build link, so it works in the link's target.
EQUIV_DIR := $(shell readlink -f $(BUILD))/equiv

# Scan
# The chains are stitched after synthesis. scan_en is held low, the scan outputs are compared on
# neither side, and at the top the scan inputs of the bank boxes are not compared either.
EQUIV_HELD := scan_en=0
EQUIV_REMOVED_OUTPUTS := scan_out
EQUIV_BOX_INPUTS := scan_in

# Inputs from the flow
# The check reads the databases and synthesis stages that are there and never rebuilds them, since
# a rebuild here would overwrite a layout run in progress. A missing one fails the check.
define equiv_inputs
	@for input in $(1); do \
		[ -e $$input ] || { echo "equivalence check: $$input is missing"; exit 1; }; \
	done
endef

# Bank partition revision B, from its final database
EQUIV_BANK_DIR := $(EQUIV_DIR)/louver_bank
EQUIV_BANK_DB := $(BANK_B_RESULTS)/6_final.odb
EQUIV_BANK_STAGES := $(BANK_B)/synth/stages
EQUIV_BANK_LIBS := $(STD_LIBS_SLOW) $(MEMORY_LIBS)
EQUIV_SCRIPTS := $(wildcard $(TOOLS_DIR)/equiv*)

$(EQUIV_BANK_DIR)/in/ref.v: $(BANK_RTL_B) $(EQUIV_SCRIPTS)
	$(call equiv_reference,louver_bank,$(BANK_RTL_B),,$(EQUIV_BANK_LIBS),$(@D))

equiv-bank: $(EQUIV_BANK_DIR)/in/ref.v
	$(call equiv_inputs,$(EQUIV_BANK_DB) $(EQUIV_BANK_STAGES))
	$(call equiv_netlist,$(EQUIV_BANK_DB),,$(EQUIV_BANK_DIR)/in/net.v)
	$(call equiv_hints,$(EQUIV_BANK_STAGES),,$(EQUIV_BANK_DIR)/in)
	$(call equiv_check,$(EQUIV_BANK_DIR),louver_bank,$(EQUIV_BANK_LIBS),core_clk,)

# Top level, with the banks as black boxes compared at their pins
# Until the top reaches its final database, the placed one stands in for it.
EQUIV_TOP_DIR := $(EQUIV_DIR)/louver_src
EQUIV_TOP_STAGE ?= $(if $(wildcard $(TOP_RESULTS)/6_final.odb),6_final,3_place)
EQUIV_TOP_DB := $(TOP_RESULTS)/$(EQUIV_TOP_STAGE).odb
EQUIV_TOP_LIBS := $(STD_LIBS_SLOW) $(MEMORY_LIBS)

$(EQUIV_TOP_DIR)/in/ref.v: $(SRC_RTL) $(EQUIV_SCRIPTS)
	$(call equiv_reference,louver_src,$(SRC_RTL),louver_bank,$(EQUIV_TOP_LIBS),$(@D))

# The top is compared from its resets. From any power-up state the search found no relation
# between the registers of the two sides within the budget.
equiv-top: $(EQUIV_TOP_DIR)/in/ref.v
	$(call equiv_inputs,$(EQUIV_TOP_DB) $(TOP)/synth/stages)
	@echo "top netlist from $(EQUIV_TOP_STAGE).odb"
	$(call equiv_netlist,$(EQUIV_TOP_DB),louver_bank,$(EQUIV_TOP_DIR)/in/net.v)
	$(call equiv_hints,$(TOP)/synth/stages,louver_bank,$(EQUIV_TOP_DIR)/in)
	$(call equiv_check,$(EQUIV_TOP_DIR),louver_src,$(EQUIV_TOP_LIBS),core_clk fabric_clk, \
		core_rst_n=0 fabric_rst_n=0)

equiv: equiv-bank equiv-top

# Spoiled netlist
# The bank's netlist with its first AND2x2 turned into an OR2x2 must fail with a difference.
EQUIV_SPOILED := $(EQUIV_DIR)/spoiled

equiv-selftest: $(EQUIV_BANK_DIR)/in/ref.v
	$(call equiv_inputs,$(EQUIV_BANK_DB) $(EQUIV_BANK_STAGES))
	rm -rf $(EQUIV_SPOILED)
	mkdir -p $(EQUIV_SPOILED)/in
	cp $(EQUIV_BANK_DIR)/in/ref.v $(EQUIV_BANK_DIR)/in/ref.v.boxes $(EQUIV_SPOILED)/in/
	$(call equiv_netlist,$(EQUIV_BANK_DB),,$(EQUIV_SPOILED)/netlist.v)
	sed '0,/^ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(EQUIV_SPOILED)/netlist.v > $(EQUIV_SPOILED)/in/net.v
	@diff $(EQUIV_SPOILED)/netlist.v $(EQUIV_SPOILED)/in/net.v | grep '^>' | sed 's/^>/spoiled:/' || \
		{ echo "equivalence check: no AND2x2 to spoil"; exit 1; }
	$(call equiv_hints,$(EQUIV_BANK_STAGES),,$(EQUIV_SPOILED)/in)
	$(call equiv_check,$(EQUIV_SPOILED),louver_bank,$(EQUIV_BANK_LIBS),core_clk,,difference)
