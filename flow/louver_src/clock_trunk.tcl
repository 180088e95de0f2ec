# core_clk trunk and H-tree to the partitions, with a root net for the spine's flops in each column

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $::env(LOUVER_TRUNK_BUFFER)]
set flop_master [[ord::get_db] findMaster $::env(LOUVER_COLUMN_BUFFER)]
if {$trunk_master eq "NULL" || $flop_master eq "NULL"} {
    utl::error FLW 161 "clock trunk: no cell $::env(LOUVER_TRUNK_BUFFER) or $::env(LOUVER_COLUMN_BUFFER)"
}

# Settings of the router's own, kept with the tools
if {[info exists ::env(LOUVER_ROUTER_SETTINGS)] && $::env(LOUVER_ROUTER_SETTINGS) ne ""} {
    source $::env(LOUVER_ROUTER_SETTINGS)
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer centred on a point given in microns, driving a new clock net
proc clock_buffer {block master name x y input_net output_name} {
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block $output_name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu) - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend ::clock_trunk_cells $name
    return $output
}

set clock_net [[$block findBTerm core_clk] getNet]
if {$clock_net eq "NULL" || [llength [$clock_net getITerms]] < 9} {
    utl::error FLW 162 "clock trunk: core_clk has no clock net with partitions and flops"
}

# Partition clock pins by column, west to east
set edges {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        dict lappend edges [[$inst getBBox] xMin] $iterm
    }
}
set columns {}
set column 0
foreach edge [lsort -integer [dict keys $edges]] {
    dict set columns $column [dict get $edges $edge]
    incr column
}
if {[lsort -integer [dict keys $columns]] ne {0 1 2 3}} {
    utl::error FLW 163 "clock trunk: partitions found in columns [dict keys $columns], expected 0 to 3"
}

# Taps centred between each column's two clock pins, where each partition's clock gets a buffer of
# its own beside the column's flop root
# The northeast partition stands lower, so the east column's tap sits in the east segment. Its
# feed runs down past the northeast pin and back up, which gives that drop the same wire as the
# others without a delay cell.
set taps {}
foreach column {0 1 2 3} {
    set pins [lsort -command {apply {{a b} {expr {[lindex [pin_center $b] 1] - [lindex [pin_center $a] 1]}}}} \
        [dict get $columns $column]]
    if {[llength $pins] != 2} {
        utl::error FLW 164 "clock trunk: column $column has [llength $pins] partitions"
    }
    lassign [pin_center [lindex $pins 0]] north_x north_y
    lassign [pin_center [lindex $pins 1]] south_x south_y
    dict set taps $column [list [expr {($north_x + $south_x) / 2.0 / $dbu}] [expr {($north_y + $south_y) / 2.0 / $dbu}] $pins]
}

# Trunk foot and H-tree arms on the spine's centre line
# Each arm lies midway between its two column taps, and the root midway between the arms, which
# puts the arms a quarter of the row's pitch from the foot and the taps an eighth beyond them.
set spine_y [lindex [dict get $taps 0] 1]
set west_x [expr {([lindex [dict get $taps 0] 0] + [lindex [dict get $taps 1] 0]) / 2.0}]
set east_x [expr {([lindex [dict get $taps 2] 0] + [lindex [dict get $taps 3] 0]) / 2.0}]
set middle_west [[[lindex [dict get $columns 1] 0] getInst] getBBox]
set middle_east [[[lindex [dict get $columns 2] 0] getInst] getBBox]
set foot_x [expr {([$middle_west xMax] + [$middle_east xMin]) / 2.0 / $dbu}]
set root_x [expr {($west_x + $east_x) / 2.0}]
if {abs($root_x - $foot_x) > 2.0} {
    utl::error FLW 165 "clock trunk: the H-tree centre $root_x is off the middle channel at $foot_x"
}

# Flops by column, split at the arms and the root
set flops {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    set x [expr {double([lindex [pin_center $iterm] 0]) / $dbu}]
    set column [expr {$x < $west_x ? 0 : $x < $root_x ? 1 : $x < $east_x ? 2 : 3}]
    dict lappend flops $column $iterm
}

# Build the tree from the pin down
set ::clock_trunk_cells {}
set ::clock_trunk_nets {}
set ::clock_column_flops {}
set root_net [clock_buffer $block $trunk_master core_clk_root $root_x $spine_y $clock_net core_clk_spine]
set arm_nets [list \
    [clock_buffer $block $trunk_master core_clk_west $west_x $spine_y $root_net core_clk_west_arm] \
    [clock_buffer $block $trunk_master core_clk_east $east_x $spine_y $root_net core_clk_east_arm]]
lappend ::clock_trunk_nets [$clock_net getName] [$root_net getName] {*}[lmap net $arm_nets {$net getName}]

foreach column {0 1 2 3} {
    lassign [dict get $taps $column] x y pins
    set arm_net [lindex $arm_nets [expr {$column / 2}]]
    set tap_net [clock_buffer $block $trunk_master core_clk_tap$column $x $y $arm_net core_clk_column${column}_tap]
    lappend ::clock_trunk_nets [$tap_net getName]
    foreach iterm $pins side {north south} {
        set drop_net [clock_buffer $block $trunk_master core_clk_${side}$column $x $y $tap_net core_clk_column${column}_$side]
        lappend ::clock_trunk_nets [$drop_net getName]
        $iterm disconnect
        $iterm connect $drop_net
    }

    # The column's flops hang on a net of their own, which the tree builder fans out
    set flop_net [clock_buffer $block $flop_master core_clk_flops$column $x $y $tap_net core_clk_column${column}]
    foreach iterm [dict get $flops $column] {
        $iterm disconnect
        $iterm connect $flop_net
        dict lappend ::clock_column_flops $column [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    puts [format "clock trunk: column %d tap at (%.2f, %.2f), %d flops" $column $x $y [llength [dict get $flops $column]]]
}
puts [format "clock trunk: root at (%.2f, %.2f), arms at %.2f and %.2f" $root_x $spine_y $west_x $east_x]

# Trunk and H-tree at twice the spacing
# Wider wires are not asked for, because the router keeps them at the least width as taper where
# the cuts below can't be as wide.
create_ndr -name clock_trunk -spacing *2
foreach name $::clock_trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
}

global_connect
detailed_placement
set_dont_touch [concat $::clock_trunk_cells $::clock_trunk_nets]

# Clock wires priced on M5, where the tree runs, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5
