# Place and orientation of each partition instance in the top's final database

read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set lines {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend lines [list partition [$inst getName] master [[$inst getMaster] getName] \
        x [expr {double([$box xMin]) / $dbu}] y [expr {double([$box yMin]) / $dbu}] \
        width [expr {double([$box getDX]) / $dbu}] height [expr {double([$box getDY]) / $dbu}] \
        orient [$inst getOrient]]
}
if {![llength $lines]} {
    utl::error FLW 271 "partition places: no partition instance in $::env(STAGE_DB)"
}

set channel [open $::env(PARTITION_PLACES) w]
puts $channel [join [lsort $lines] \n]
close $channel
