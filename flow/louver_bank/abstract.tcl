# Bank abstract for the top: a timing view of one corner, and the LEF when VIEW_LEF is given
# One corner is loaded a session, since with several loaded every view takes the slow clock-to-output.

foreach library $::env(CORNER_LIBS) {
    read_liberty $library
}
read_db $::env(STAGE_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# A routed stage is extracted and timed on its tree, an earlier one estimated with ideal clocks.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
proc parasitics {routed} {
    if {$routed} {
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
        # The timer sees the extraction only once it is read back as SPEF.
        write_spef $::env(VIEW_LIB).spef
        read_spef $::env(VIEW_LIB).spef
        file delete $::env(VIEW_LIB).spef
    } else {
        estimate_parasitics -placement
    }
}

# Behind the tree the SDC reads the clock arrivals, so the wires come before it and again after its
# loads.
if {$routed} {
    set ::clock_tree_built 1
    parasitics $routed
}
read_sdc $::env(DESIGN_SDC)
parasitics $routed

# The view carries the bank's own clock tree delay, not a source latency of the top's.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] $::env(VIEW_LIB)

if {![info exists ::env(VIEW_LEF)]} {
    exit
}

# LEF with the bank's own shapes at the port edge
# The occupied layers are closed over the whole bank and 23 nm past its edge, pins included, which
# leaves the top's router no access point. Along the port edge we therefore open a window on every
# layer and put the bank's own wires, vias and cells there as obstructions shape by shape, so the
# router keeps the spacing of their true widths (a closed block counts as wide metal, 72 nm on M4
# and M5). The pin's own net is then cut back to a pocket of the pin's width that runs from outside
# the bank to a pitch past the pin, which the top's wire enters on the pin layer. Supply pins are cut
# out exactly, so the top's vias onto them land on a pin, not in an obstruction. The bank's via cuts in
# the window stand as obstructions on their cut layers too, each whole, so that the top's vias in the
# window keep the cut spacing to them (33 nm on V4 and V5), also to a pin's own cut under the pin.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set far [expr {100 * $dbu}]

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc clip {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

# A rectangle less the holes, as rectangles in slices across x
proc cut_out {rect holes} {
    lassign $rect x0 y0 x1 y1
    set holes [lmap hole $holes {expr {[overlaps $rect $hole] ? $hole : [continue]}}]
    set xs [list $x0 $x1]
    foreach hole $holes {
        lappend xs [expr {max($x0, [lindex $hole 0])}] [expr {min($x1, [lindex $hole 2])}]
    }
    set xs [lsort -integer -unique $xs]
    set pieces {}
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set spans [list [list $y0 $y1]]
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx0 >= $right || $hx1 <= $left} {
                continue
            }
            set kept {}
            foreach span $spans {
                lassign $span low high
                if {$hy1 <= $low || $hy0 >= $high} {
                    lappend kept $span
                    continue
                }
                if {$hy0 > $low} {
                    lappend kept [list $low $hy0]
                }
                if {$hy1 < $high} {
                    lappend kept [list $hy1 $high]
                }
            }
            set spans $kept
        }
        foreach span $spans {
            lappend pieces [list $left [lindex $span 0] $right [lindex $span 1]]
        }
    }
    return $pieces
}

# Signal pins, their pockets and the window round them
set holes {}
set pockets {}
set window {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$supply} {
                dict lappend holes $layer $pin
                continue
            }
            lassign $pin x0 y0 x1 y1
            if {$y0 != [$die yMin]} {
                utl::error FLW 182 "bank abstract: pin [$bterm getName] is off the port edge"
            }
            set pitch [[$box getTechLayer] getPitch]
            set pocket [list $x0 -$far $x1 [expr {$y1 + $pitch}]]
            dict lappend holes $layer $pocket
            lappend pockets [list $layer $pocket [$bterm getNet]]
            if {$window eq ""} {
                set window $pocket
            }
            set window [list [expr {min([lindex $window 0], $x0)}] -$far [expr {max([lindex $window 2], $x1)}] \
                [expr {max([lindex $window 3], $y1)}]]
        }
    }
}
set margin [expr {round(0.3 * $dbu)}]
lassign $window x0 y0 x1 y1
set window [list [expr {$x0 - $margin}] $y0 [expr {$x1 + $margin}] [expr {$y1 + $margin}]]

# The bank's shapes in the window, each with its net or cell
set inside {}
proc keep_shape {layer rect owner {whole 0}} {
    upvar inside inside window window
    if {[overlaps $rect $window]} {
        lappend inside [list $layer [expr {$whole ? $rect : [clip $rect $window]}] $owner]
    }
}

# A via's metal and cuts on each layer, at its place; a cut that reaches into the window stands whole
proc keep_via {via x y owner} {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] in {ROUTING CUT}} {
            uplevel [list keep_shape [$layer getName] [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]] $owner [expr {[$layer getType] eq "CUT"}]]
        }
    }
}

set shape [odb::dbShape]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                keep_via $via {*}[$box getViaXY] $net
            } else {
                keep_shape [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $net
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            keep_via [$shape getTechVia] {*}[$shape getViaXY] $net
        } else {
            keep_shape [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $net
        }
    }
}

# Cells and macros count whole on the layers that their own shapes use
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![overlaps $rect $window]} {
        continue
    }
    set master [$inst getMaster]
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    foreach box $boxes {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getType] eq "ROUTING"} {
            dict set layers [[$box getTechLayer] getName] 1
        }
    }
    foreach layer [dict keys $layers] {
        keep_shape $layer $rect $inst
    }
    unset layers
}

# A pocket holds nothing of the bank's but its own net
foreach entry $pockets {
    lassign $entry layer pocket net
    foreach item $inside {
        lassign $item shape_layer rect owner
        if {$shape_layer eq $layer && $owner ne $net && [overlaps $pocket $rect]} {
            utl::error FLW 181 "bank abstract: the pin pocket of [$net getName] on $layer at $pocket holds\
                [$owner getName] at $rect"
        }
    }
}

# Rewrite the obstruction of each routing layer: closed outside the window, the shapes inside it
set channel [open $::env(VIEW_LEF)]
set lines [split [read $channel] "\n"]
close $channel
set output {}
set in_obstruction 0
set layer ""
set routing [lmap layer [[[ord::get_db] getTech] getLayers] {
    expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}
}]
set tech [[ord::get_db] getTech]
set cut_layers [lmap layer [$tech getLayers] {
    expr {[$layer getType] eq "CUT" ? [$layer getName] : [continue]}
}]
set cut_count 0
proc microns {rect} {
    upvar dbu dbu
    return [join [lmap value $rect {format %.3f [expr {double($value) / $dbu}]}]]
}
foreach line $lines {
    # The south row is placed mirrored about the x axis, which the macro must allow.
    if {[regexp {^(\s*)SIZE\s} $line -> indent] && ![regexp {\sSYMMETRY\s} [join $lines "\n"]]} {
        lappend output $line "${indent}SYMMETRY X ;"
        continue
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^(\s*)END\s*$} $line -> indent]} {
        set in_obstruction 0
        # The cuts in the window, a layer each, after the routing layers. A pin's own cut on the
        # layer just above the pin, in its pocket, is left out: with it the router finds no way into
        # six of the pins. The cut spacing check on the merged layouts (make cut-spacing) measures
        # every top via against it.
        foreach cut $cut_layers {
            set rects [lsort -unique [lmap item $inside {
                lassign $item shape_layer shape_rect owner
                if {$shape_layer ne $cut} {
                    continue
                }
                set own_above 0
                foreach entry $pockets {
                    lassign $entry pocket_layer pocket net
                    if {$owner eq $net && [overlaps $pocket $shape_rect]
                            && [[[$tech findLayer $pocket_layer] getUpperLayer] getName] eq $cut} {
                        set own_above 1
                    }
                }
                expr {$own_above ? [continue] : [microns $shape_rect]}
            }]]
            if {[llength $rects] == 0} {
                continue
            }
            lappend output "${indent}  LAYER $cut ;"
            foreach rect $rects {
                lappend output "${indent}    RECT $rect ;"
            }
            incr cut_count [llength $rects]
        }
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$in_obstruction && $layer in $routing \
            && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        set rect [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        set layer_holes [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]
        foreach piece [cut_out $rect [concat [list $window] $layer_holes]] {
            lappend output "${indent}RECT [microns $piece] ;"
        }
        foreach item $inside {
            lassign $item shape_layer shape_rect
            if {$shape_layer ne $layer} {
                continue
            }
            foreach piece [cut_out [clip $shape_rect $rect] $layer_holes] {
                lappend output "${indent}RECT [microns $piece] ;"
            }
        }
        continue
    }
    lappend output $line
}
set channel [open $::env(VIEW_LEF) w]
puts -nonewline $channel [join $output "\n"]
close $channel
if {$cut_count == 0} {
    utl::error FLW 183 "bank abstract: no via cut of the bank in the window at [microns $window] um"
}
puts "bank abstract: [llength $pockets] pin pockets, [llength $inside] shapes in a window of [microns $window] um,\
    $cut_count of them cuts"
