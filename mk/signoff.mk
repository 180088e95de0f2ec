# Sign-off of both levels from a clean checkout
# Every level is rebuilt to GDS, the sign-off command judges the bank and then the top, and the
# project's own checks follow. The first failure stops the run, since the next work starts there.

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: signoff signoff-bank signoff-top signoff-own

# The configurations in signoff/ name the layouts under build/, so a build elsewhere would leave
# the command judging whatever build/ holds. This stops the run before anything is built.
ifneq ($(filter signoff signoff-bank signoff-top,$(MAKECMDGOALS)),)
ifneq ($(abspath $(BUILD)),$(ROOT)/build)
$(error sign-off: signoff/*.toml read $(ROOT)/build, and BUILD is $(BUILD))
endif
endif

signoff-bank: bank-final bank-abstract
	signoff run signoff/louver_bank.toml --out $(SIGNOFF_OUT)/louver_bank

# The top's IR-drop run feeds each bump at points on the routed grid, so they are taken again from
# the layout that is judged.
signoff-top: signoff-bank top-final bump-sources
	signoff run signoff/louver_src.toml --out $(SIGNOFF_OUT)/louver_src

# The resolved partition SDCs are timed on the parasitics of the partition's run last, so that a miss
# there stops none of the checks above.
signoff-own: top-final
	$(MAKE) --no-print-directory scan-check flat-timing clock-budget level-shares equiv
	$(MAKE) --no-print-directory -C tests xprop
	$(MAKE) --no-print-directory handoff-sdc-signoff

# The own checks start once the top's run has ended, since one whole run takes the machine.
signoff: signoff-top
	$(MAKE) --no-print-directory signoff-own
