# Clock tree hook of partition revision B, in place of the bank's own post_cts.tcl
# Each SRAM gate drives its SRAM clock pin alone: a buffer that the tree builder put between them
# comes out again, and the gates stay as placed and sized.
set block [ord::get_db_block]
set removed {}
foreach name $::sram_clock_gates {
    set gate [$block findInst $name]
    set net [[$gate findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $gate && ![[$inst getMaster] isBlock]} {
            lappend removed [$inst getName]
        }
    }
}
if {[llength $removed]} {
    puts "sram clock gates: [llength $removed] buffers after the gates come out: $removed"
    remove_buffers {*}$removed
}
foreach name $::sram_clock_gates {
    set net [[[$block findInst $name] findITerm GCLK] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[[[$iterm getInst] getMaster] isBlock] ? "sram" : "cell"}}]
    if {[lsort -unique $loads] ne {cell sram} || [llength $loads] != 2} {
        utl::error FLW 185 "sram clock gates: $name's output net holds $loads"
    }
}
set_dont_touch [lmap name $::sram_clock_gates {get_cells $name}]

set ::clock_tree_built 1
read_sdc $::env(LOUVER_SDC)
source $::env(LOUVER_BANK)/tree_budget.tcl

source $::env(LOUVER_COMMON)/cts_repair.tcl
