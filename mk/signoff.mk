# Sign-off of both levels from a clean checkout
# Every level is rebuilt to GDS, the sign-off command judges the bank and then the top, and the
# project's own checks follow. The first failure stops the run, since the next work starts there.

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: signoff signoff-bank signoff-top signoff-own

signoff-bank: bank-final bank-abstract
	signoff run signoff/louver_bank.toml --out $(SIGNOFF_OUT)/louver_bank

signoff-top: signoff-bank top-final
	signoff run signoff/louver_src.toml --out $(SIGNOFF_OUT)/louver_src

signoff-own: top-final
	$(MAKE) --no-print-directory scan-check flat-timing clock-budget level-shares equiv
	$(MAKE) --no-print-directory -C tests xprop

signoff: signoff-top signoff-own
