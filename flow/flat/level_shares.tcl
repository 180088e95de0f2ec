# Hold-buffer area and SLVT share of one level's final database

read_db $::env(STAGE_DB)

# Standard cells only
# Taps, fillers, decaps, SRAMs and partitions are left out. The repair names its hold buffers hold*.
set cells 0
set slvt 0
set area 0.0
set hold_count 0
set hold_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr cells
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $cell_area}]
    if {[string match hold* [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $cell_area}]
    }
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
if {!$cells || !$hold_count} {
    utl::error FLW 221 "level shares: $cells standard cells and $hold_count hold buffers in $::env(STAGE_DB)"
}

set level $::env(LEVEL_NAME)
set hold_share [expr {100.0 * $hold_area / $area}]
set slvt_share [expr {100.0 * $slvt / $cells}]
set hold_pass [expr {$hold_share < $::env(HOLD_AREA_LIMIT)}]
set slvt_pass [expr {$slvt_share <= $::env(SLVT_LIMIT)}]
puts [format "%s %s hold buffers %d, %.1f of %.1f um2, %.2f%% (under %s%%)" [expr {$hold_pass ? "pass" : "FAIL"}] \
    $level $hold_count $hold_area $area $hold_share $::env(HOLD_AREA_LIMIT)]
puts [format "%s %s SLVT cells %d of %d, %.2f%% (at most %s%%)" [expr {$slvt_pass ? "pass" : "FAIL"}] \
    $level $slvt $cells $slvt_share $::env(SLVT_LIMIT)]
if {!$hold_pass || !$slvt_pass} {
    utl::error FLW 222 "level shares: $level misses a limit"
}
