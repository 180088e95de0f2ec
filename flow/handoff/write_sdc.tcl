# One level's constraints of one mode, resolved on its routed database and extracted parasitics

foreach library $::env(CORNER_LIBS) {
    read_liberty $library
}
read_db $::env(STAGE_DB)
read_spef $::env(STAGE_SPEF)

# The port budgets count from the mean clock arrival at the registers, which the SDC measures on
# the built tree, so the written delays name the register that stands for that mean.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
write_sdc $::env(VIEW_SDC)
