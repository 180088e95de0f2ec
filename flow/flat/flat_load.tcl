# Both levels linked flat at one corner, with each level's extracted parasitics and the top's constraints

# Libraries and netlists
# The bank's netlist defines louver_bank, so the partitions link to it as a module, not to the abstract.
foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}
foreach library $::env(CORNER_LIBS) {
    read_liberty $library
}
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier louver_src

# Partition instances, by their module
set ::partitions {}
foreach instance [[ord::get_db_block] getModInsts] {
    if {[string match louver_bank* [[$instance getMaster] getName]]} {
        lappend ::partitions [$instance getHierarchicalName]
    }
}
set ::partitions [lsort $::partitions]
if {![llength $::partitions]} {
    utl::error FLW 231 "flat load: no louver_bank instance in the top's netlist"
}

# Parasitics, the bank's once for each instance
read_spef $::env(TOP_SPEF)
foreach partition $::partitions {
    read_spef -path $partition $::env(BANK_SPEF)
}

# Every driver with a load must have its wires. The report lists the unused SRAM outputs and adder
# carries too, whose nets end at the driver.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set counts 0
set missing {}
foreach line [split $annotation \n] {
    set line [string trim $line]
    if {$line eq ""} {
        continue
    }
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
        incr counts
        continue
    }
    set pin [get_pins -quiet $line]
    if {![llength $pin]} {
        utl::error FLW 232 "flat load: unparsed line in the annotation report: $line"
    }
    if {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1} {
        lappend missing $line
    }
}
if {$counts != 2} {
    utl::error FLW 233 "flat load: the annotation report has no driver counts"
}
if {[llength $missing]} {
    utl::error FLW 234 "flat load: [llength $missing] driven nets without parasitics, such as [lrange $missing 0 4]"
}

# Constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        utl::error FLW 235 "flat load: [get_name $clock] is not propagated"
    }
}
