# SRAM pins between M5 tracks
# An SRAM signal pin is a 24 nm square on M4 at the macro's edge, 24 nm from the macro's own supply
# bars. Where an M5 track crosses such a pin, the router drops its via onto the pin, and the via's M4
# landing then breaks the corner spacing to the supply bar beside it (over 1,600 violations, all at the
# SRAMs whose pins an M5 track crossed). So each SRAM that is not flush with the core edge moves by
# under one M5 pitch, away from the SRAM it abuts, to where its pins lie midway between two tracks.

set block [ord::get_db_block]
set core [$block getCoreArea]
set layer [[ord::get_db_tech] findLayer M5]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count pitch

# The margin of a pin span from the nearest M5 track, or -1 where a track crosses it
proc track_margin {low high origin pitch} {
    set next [expr {$origin + int(ceil(double($low - $origin) / $pitch)) * $pitch}]
    if {$next <= $high} {
        return -1
    }
    return [expr {min($low - ($next - $pitch), $next - $high)}]
}

# x spans of each macro's signal pins
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set spans {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        lappend spans [list [$box xMin] [$box xMax]]
    }
    lappend macros [list $inst [lsort -unique $spans]]
}

# Each macro moves away from the one it abuts, so that the pair never overlaps.
foreach entry $macros {
    lassign $entry inst spans
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin] || [$box xMax] == [$core xMax]} {
        continue
    }
    set direction 0
    foreach other $macros {
        set other_box [[lindex $other 0] getBBox]
        if {[$other_box yMin] != [$box yMin]} {
            continue
        }
        if {[$other_box xMin] == [$box xMax]} {
            set direction -1
        } elseif {[$other_box xMax] == [$box xMin]} {
            set direction 1
        }
    }
    set best_shift ""
    for {set step 0} {$step < $pitch} {incr step} {
        set shift [expr {$direction < 0 ? -$step : $step}]
        set margin $pitch
        foreach span $spans {
            lassign $span low high
            set margin [expr {min($margin, [track_margin [expr {$low + $shift}] [expr {$high + $shift}] $origin $pitch])}]
        }
        if {$best_shift eq "" || $margin > $best_margin} {
            set best_shift $shift
            set best_margin $margin
        }
    }
    if {$best_margin < 0} {
        utl::error FLW 125 "sram track snap: no shift clears the M5 tracks from the pins of [$inst getName]"
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $best_shift}] $y
    $inst setPlacementStatus FIRM
    puts "sram track snap: [$inst getName] moved by $best_shift nm, pins $best_margin nm clear of M5 tracks"
}

# Stacked SRAMs
# Where one SRAM stands on another, the lowest pin of the upper one is 72 nm above the highest pin of
# the lower one, and the router's line end on it breaks M4 spacing. The upper one moves up two M4
# pitches, which also keeps the two M4 obstructions 72 nm apart, as wide metal needs.
set m4_pitch [expr {2 * [[[ord::get_db_tech] findLayer M4] getPitchY]}]
foreach entry $macros {
    set inst [lindex $entry 0]
    set box [$inst getBBox]
    foreach other $macros {
        set other_box [[lindex $other 0] getBBox]
        if {[$other_box xMin] == [$box xMin] && [$other_box yMax] == [$box yMin]} {
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            $inst setLocation $x [expr {$y + $m4_pitch}]
            $inst setPlacementStatus FIRM
            puts "sram track snap: [$inst getName] moved up by $m4_pitch nm off [[lindex $other 0] getName]"
        }
    }
}
