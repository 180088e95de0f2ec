# Sign-off of every level from a clean checkout
# Every level is rebuilt to GDS, the sign-off command judges the bank, the top and the top after
# ECO 1, and the project's own checks follow. The first failure stops the run, since the next work
# starts there.

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: signoff signoff-bank signoff-top signoff-eco1 signoff-own

# The configurations in signoff/ name the layouts under build/, so a build elsewhere would leave
# the command judging whatever build/ holds. This stops the run before anything is built.
ifneq ($(filter signoff signoff-bank signoff-top signoff-eco1,$(MAKECMDGOALS)),)
ifneq ($(abspath $(BUILD)),$(ROOT)/build)
$(error sign-off: signoff/*.toml read $(ROOT)/build, and BUILD is $(BUILD))
endif
endif

# The partition is revision B, built from rtl/ (mk/bank_b.mk). The released partition, revision A,
# is built too, since the frozen check compares the new one with it.
signoff-bank: bank-final bank-b
	signoff run signoff/louver_bank.toml --out $(SIGNOFF_OUT)/louver_bank

# The top's IR-drop run feeds each bump at points on the routed grid, so they are taken again from
# the layout that is judged.
signoff-top: signoff-bank top-final top-merges bump-sources
	signoff run signoff/louver_src.toml --out $(SIGNOFF_OUT)/louver_src

# ECO 1 is judged on its own layout, made from the top's, whose grid and bumps it keeps.
signoff-eco1: signoff-top eco1-sources eco1-synth eco1-layout top-merges
	signoff run signoff/louver_src_eco1.toml --out $(SIGNOFF_OUT)/louver_src_eco1

# The resolved partition SDCs are timed on the parasitics of the partition's run last, and a miss
# there that signoff/pending lists is reported as listed, as in CI.
# Flat timing and the rest take the top after ECO 1. The cut spacing check measures every via of the
# three merged layouts over the whole die.
signoff-own: top-final eco1-layout
	$(MAKE) --no-print-directory scan-check-b bank-b-scan equiv eco1-checks cut-spacing
	$(MAKE) --no-print-directory -C tests xprop
	$(MAKE) --no-print-directory -C tests SOURCES=build/eco1/src xprop
	@$(MAKE) --no-print-directory handoff-sdc-signoff || { \
		grep -q '^flow-handoff-sdc-signoff ' signoff/pending && echo "listed  handoff-sdc-signoff (signoff/pending)"; }

# The own checks start once the last run has ended, since one whole run takes the machine.
signoff: signoff-eco1
	$(MAKE) --no-print-directory signoff-own
