# Bank SRAM placement
# The partition is drawn for the north row, port edge south. The eight destination SRAMs stand in a
# row along the north edge in pairs, MY then R0, so that each pair's pins face one shared channel.
# The four bin SRAMs stand in two columns on the west and east edges below that row, from the south
# edge up, pins facing inward. Every SRAM is flush with the core edges it stands on.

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

# Destination row
set dest [memories $block fakeregfile_128x64]
if {[llength $dest] != 8} {
    utl::error FLW 121 "macro placement: expected 8 destination SRAMs, found [llength $dest]"
}
lassign [master_size fakeregfile_128x64 $dbu] dest_width dest_height

# The four pairs abut back to back, and the space left over is shared out between the pairs' channels.
set channel [expr {($core_right - $core_left - 8 * $dest_width) / 4}]
if {$channel < 3.0} {
    utl::error FLW 122 "macro placement: channels of $channel um between destination SRAMs are too narrow"
}
set dest_bottom [expr {$core_top - $dest_height}]
for {set pair 0} {$pair < 4} {incr pair} {
    set left [expr {$core_left + $pair * (2 * $dest_width + $channel)}]
    set right [expr {$left + $dest_width + $channel}]
    place_macro -macro_name [lindex $dest [expr {2 * $pair}]] -location [list $left $dest_bottom] \
        -orientation MY -exact
    place_macro -macro_name [lindex $dest [expr {2 * $pair + 1}]] -location [list $right $dest_bottom] \
        -orientation R0 -exact
}
puts "macro placement: destination row at y $dest_bottom, channels $channel um"

# Bin columns
# The strip between the columns and the destination row carries the wires from the row's channels.
set bins [memories $block fakeram_256x64]
if {[llength $bins] != 4} {
    utl::error FLW 123 "macro placement: expected 4 bin SRAMs, found [llength $bins]"
}
lassign [master_size fakeram_256x64 $dbu] bin_width bin_height
set strip [expr {$dest_bottom - $core_bottom - 2 * $bin_height}]
if {$strip < 4 * $row_height} {
    utl::error FLW 124 "macro placement: [format %.2f $strip] um between the bin columns and the destination row"
}
set east [expr {$core_right - $bin_width}]
set upper [expr {$core_bottom + $bin_height}]
place_macro -macro_name [lindex $bins 0] -location [list $core_left $core_bottom] -orientation MY -exact
place_macro -macro_name [lindex $bins 1] -location [list $core_left $upper] -orientation MY -exact
place_macro -macro_name [lindex $bins 2] -location [list $east $core_bottom] -orientation R0 -exact
place_macro -macro_name [lindex $bins 3] -location [list $east $upper] -orientation R0 -exact
puts "macro placement: bin columns [format %.2f $strip] um below the destination row"

# Fixed, so that the flow's macro placer leaves them
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
