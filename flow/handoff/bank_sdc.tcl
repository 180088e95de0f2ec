# The partition's constraints of one mode, resolved at one corner on its DEF and extracted parasitics

foreach lef $::env(STAGE_LEFS) {
    read_lef $lef
}
foreach library $::env(CORNER_LIBS) {
    read_liberty $library
}
read_def $::env(STAGE_DEF)
read_spef $::env(STAGE_SPEF)

# The port budgets count from the mean clock arrival at the registers, which the SDC measures on
# the built tree, so the written delays name the register that stands for that mean.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
write_sdc -no_timestamp $::env(VIEW_SDC)
