# Functional ECO 1: SUPERSTEPS cleared by a write
# The released RTL and testbench stay as they are. The ECO's patches in eco/eco1/ are applied in name
# order to a copy of rtl/, tb/ and sim/, which the ECO's synthesis, testbench and sign-off read.

.PHONY: eco1-sources

ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED := $(SRC_RTL) $(sort $(wildcard tb/*.sv)) $(sort $(wildcard sim/*.sv))

$(ECO1)/sources.sha256: FORCE
	$(call digest,$(ECO1_COPIED) $(ECO1_PATCHES),eco1 sources)

# A patch that no longer applies stops the build, so the copy never holds a half-patched file.
$(ECO1_SRC)/applied: $(ECO1)/sources.sha256
	rm -rf $(ECO1_SRC) $(ECO1_SRC).new
	mkdir -p $(ECO1_SRC).new
	cd $(ROOT) && cp --parents $(ECO1_COPIED) $(ECO1_SRC).new
	for patch in $(ECO1_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --forward --batch --no-backup-if-mismatch -d $(ECO1_SRC).new < $(ROOT)/$$patch || exit 1; \
	done
	printf '%s\n' $(ECO1_PATCHES) > $(ECO1_SRC).new/applied
	mv $(ECO1_SRC).new $(ECO1_SRC)

eco1-sources: $(ECO1_SRC)/applied
