# Bank pin placement
# Every signal pin sits on the south edge, which faces the spine, between the bin columns. The bank
# link takes the west third of that stretch, the clock, reset, control and scan pins the middle, and
# the load and drain lane the east third. Pins go on M5 tracks between the supply straps.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_bottom [expr {[$die yMin] / double($dbu)}]

# Supply pins
# The grid's rails and M5 straps end on the die edge, which makes them pins too. Only the M6 straps
# stay pins, for the top's M7 to drop onto.
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M6"} {
                odb::dbBox_destroy $box
            }
        }
    }
}

set pin_layer M5
set layer [[ord::get_db_tech] findLayer $pin_layer]
set track_pitch [expr {[$layer getPitch] / double($dbu)}]
set track_offset [expr {[$layer getOffset] / double($dbu)}]

# Stretches of the edge under the supply straps, with a track's room on each side
set blocked {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $layer || [$box yMin] > [$die yMin]} {
                continue
            }
            lappend blocked [list [expr {[$box xMin] / double($dbu) - $track_pitch}] \
                [expr {[$box xMax] / double($dbu) + $track_pitch}]]
        }
    }
}

proc free_track {x blocked pitch offset} {
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    while {1} {
        set clear 1
        foreach stretch $blocked {
            lassign $stretch low high
            if {$x >= $low && $x <= $high} {
                set clear 0
                set x [expr {$offset + (floor(($high - $offset) / $pitch) + 1) * $pitch}]
                break
            }
        }
        if {$clear} {
            return $x
        }
    }
}

# Ports by interface, in bit order
set link {}
set middle {}
set lane {}
foreach port [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
    if {[[$block findBTerm $port] getSigType] in {POWER GROUND}} {
        continue
    }
    switch -glob -- $port {
        upd_* { lappend link $port }
        lane_* { lappend lane $port }
        default { lappend middle $port }
    }
}

# Each group spreads evenly over its stretch, the clock in the middle of the edge
proc place_group {ports from to} {
    upvar blocked blocked track_pitch track_pitch track_offset track_offset die_bottom die_bottom \
        pin_layer pin_layer
    set step [expr {($to - $from) / double([llength $ports])}]
    if {$step < 2 * $track_pitch} {
        utl::error FLW 131 "pin placement: [llength $ports] pins do not fit between $from and $to um"
    }
    set x [expr {$from + $step / 2}]
    set last -1
    foreach port $ports {
        set track [free_track [expr {max($x, $last + 2 * $track_pitch)}] $blocked $track_pitch $track_offset]
        place_pin -pin_name $port -layer $pin_layer -location [list $track $die_bottom] -force_to_die_boundary
        set last $track
        set x [expr {$x + $step}]
    }
}

# Stretch of the south edge between the SRAMs that stand on it
set left [expr {[$die xMin] / double($dbu)}]
set right [expr {[$die xMax] / double($dbu)}]
set centre [expr {($left + $right) / 2}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] || [$box yMin] > [$die yMin]} {
        continue
    }
    if {[$box xMax] / double($dbu) < $centre} {
        set left [expr {max($left, [$box xMax] / double($dbu) + 1.0)}]
    } else {
        set right [expr {min($right, [$box xMin] / double($dbu) - 1.0)}]
    }
}
set width [expr {$right - $left}]
set centre [expr {($left + $right) / 2}]

set clock core_clk
set middle [lsearch -all -inline -not -exact $middle $clock]
set half [expr {[llength $middle] / 2}]

place_group $link [expr {$left}] [expr {$left + 0.32 * $width}]
place_group [lrange $middle 0 [expr {$half - 1}]] [expr {$left + 0.34 * $width}] [expr {$centre - 0.5}]
place_group [list $clock] [expr {$centre - 0.5}] [expr {$centre + 0.5}]
place_group [lrange $middle $half end] [expr {$centre + 0.5}] [expr {$left + 0.66 * $width}]
place_group $lane [expr {$left + 0.68 * $width}] [expr {$right}]
