# Soft blockages over the channels between side-by-side SRAMs
# Global placement otherwise fills the destination row's channels with the read-data muxes, right at
# the SRAM pins, and the router can't reach those pins. Only global placement keeps out of a soft
# blockage, so the SRAM clock buffers and the repair's buffers may still stand there.

set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set widest_channel [expr {10 * [$block getDbUnitsPerMicron]}]

set count 0
foreach left $macros {
    set left_box [$left getBBox]
    foreach right $macros {
        set right_box [$right getBBox]
        set gap [expr {[$right_box xMin] - [$left_box xMax]}]
        set bottom [expr {max([$left_box yMin], [$right_box yMin])}]
        set top [expr {min([$left_box yMax], [$right_box yMax])}]
        if {$gap <= 0 || $gap > $widest_channel || $top <= $bottom} {
            continue
        }
        set blockage [odb::dbBlockage_create $block [$left_box xMax] $bottom [$right_box xMin] $top]
        $blockage setSoft
        incr count
    }
}
puts "channel blockages: $count"
