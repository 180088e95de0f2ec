# Tree builder options of the router for the bank's clock tree
# Without -max_skew the tree builder spends skew on timing, and with the SRAM clock pins behind their
# own buffers the data paths it would time are incomplete, so the tree is built balanced (-no_timing).
# -max_slew holds the slow corner's clock-pin slew at 60 ps, which keeps the typical corner well inside
# sign-off's 60 ps.
PNR_TREE_OPTIONS := -max_skew 30 -max_slew 60 -no_timing
