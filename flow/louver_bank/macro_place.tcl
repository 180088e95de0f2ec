# Bank SRAM placement
# The partition is drawn for the north row, port edge south. The four bin SRAMs stand in a row along
# the north edge and the eight destination SRAMs in a row below them, both as pairs whose pins face
# one shared channel, MY then R0, the pairs abutting back to back. The logic fills the strip between
# the destination row and the port edge, so the apply loop's SRAMs are the nearest to it, and the bin
# SRAMs' read data, which sits at their south end, crosses the destination row on M5.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set row [lindex [$block getRows] 0]
set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]

proc memories {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc master_size {master dbu} {
    set cell [[ord::get_db] findMaster $master]
    list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]
}

# One row of SRAM pairs from the core's west edge, the space left over shared out between the pairs'
# channels, with the pairs a given distance apart back to back.
proc place_pairs {names width bottom core_left core_right apart} {
    set pairs [expr {[llength $names] / 2}]
    set channel [expr {($core_right - $core_left - 2 * $pairs * $width - ($pairs - 1) * $apart) / $pairs}]
    for {set pair 0} {$pair < $pairs} {incr pair} {
        set left [expr {$core_left + $pair * (2 * $width + $channel + $apart)}]
        set right [expr {$left + $width + $channel}]
        place_macro -macro_name [lindex $names [expr {2 * $pair}]] -location [list $left $bottom] \
            -orientation MY -exact
        place_macro -macro_name [lindex $names [expr {2 * $pair + 1}]] -location [list $right $bottom] \
            -orientation R0 -exact
    }
    return $channel
}

# Bin row
set bins [memories $block fakeram_256x64]
if {[llength $bins] != 4} {
    utl::error FLW 123 "macro placement: expected 4 bin SRAMs, found [llength $bins]"
}
lassign [master_size fakeram_256x64 $dbu] bin_width bin_height
set bin_bottom [expr {$core_top - $bin_height}]
# The bin SRAMs' M4 obstructions reach their edges, and the track snap moves each SRAM by up to one
# M5 pitch away from its neighbour, so the pairs stand 0.2 um apart to keep the 72 nm that wide M4
# needs. The destination SRAMs' obstructions stop short of their edges, and those pairs abut.
set bin_channel [place_pairs $bins $bin_width $bin_bottom $core_left $core_right 0.2]
if {$bin_channel < 3.0} {
    utl::error FLW 124 "macro placement: channels of $bin_channel um between bin SRAMs are too narrow"
}
puts "macro placement: bin row at y $bin_bottom, channels [format %.2f $bin_channel] um"

# Destination row
# The strip between the rows lets the bin SRAMs' lowest pins escape on M4 and holds no cell rows.
set dest [memories $block fakeregfile_128x64]
if {[llength $dest] != 8} {
    utl::error FLW 121 "macro placement: expected 8 destination SRAMs, found [llength $dest]"
}
lassign [master_size fakeregfile_128x64 $dbu] dest_width dest_height
set row_gap 2.16
set dest_bottom [expr {$bin_bottom - $row_gap - $dest_height}]
set dest_channel [place_pairs $dest $dest_width $dest_bottom $core_left $core_right 0.0]
if {$dest_channel < 3.0} {
    utl::error FLW 122 "macro placement: channels of $dest_channel um between destination SRAMs are too narrow"
}
set logic_height [expr {$dest_bottom - $core_bottom}]
if {$logic_height < 100 * $row_height} {
    utl::error FLW 126 "macro placement: [format %.2f $logic_height] um of logic strip below the destination row"
}
puts "macro placement: destination row at y $dest_bottom, channels [format %.2f $dest_channel] um,\
    logic strip [format %.2f $logic_height] um"

# Fixed, so that the flow's macro placer leaves them
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
