# Power of a saved bank stage at the typical corner, with the workload's activity

foreach library $::env(CORNER_LIBS) {
    read_liberty $library
}
read_db $::env(STAGE_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]
set report_dir $::env(POWER_DIR)

# Stage of the database
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set clock_port [$block findBTerm core_clk]
if {$clock_port eq "NULL"} {
    utl::error FLW 190 "quick power: no port core_clk in $::env(STAGE_DB)"
}
set tree 0
foreach iterm [[$clock_port getNet] getITerms] {
    if {[string match {*BUF*} [[[$iterm getInst] getMaster] getName]]
            || [string match {*INV*} [[[$iterm getInst] getMaster] getName]]} {
        set tree 1
    }
}

# Routed stages are extracted, earlier ones estimated from the placement
set spef $report_dir/parasitics.spef
proc parasitics {routed spef} {
    if {$routed} {
        if {![file exists $spef]} {
            extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
            write_spef $spef
        }
        # The timer sees the extraction only once it is read back as SPEF.
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }
}

# Behind the clock tree the SDC reads the clock arrivals, so the wires come before it and again after
# its loads.
file delete $spef
if {$tree} {
    set ::clock_tree_built 1
    parasitics $routed $spef
}
read_sdc $::env(DESIGN_SDC)
parasitics $routed $spef

# Workload activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation -report_annotated -report_unannotated > $report_dir/annotation.txt

# Power by group and by instance
report_power -digits 6 -format json > $report_dir/groups.json
report_power -instances [get_cells *] -digits 6 -format json > $report_dir/instances.json

set cells [open $report_dir/cells.tsv w]
foreach cell [get_cells *] {
    puts $cells "[get_full_name $cell]\t[get_property $cell ref_name]"
}
close $cells

set stage [open $report_dir/stage.txt w]
puts $stage "database $::env(STAGE_DB)"
puts $stage "routed $routed"
puts $stage "clock_tree $tree"
puts $stage "parasitics [expr {$routed ? {extracted} : {estimated}}]"
close $stage
