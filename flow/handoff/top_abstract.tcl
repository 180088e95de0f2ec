# LEF abstract of the routed louver_src, written from its final database

read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc microns {values} {
    upvar dbu dbu
    return [join [lmap value $values {format %.3f [expr {double($value) / $dbu}]}]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Rectangles less the holes: each hole splits a rectangle that it touches into the parts left,
# right, below and above it.
proc subtract {rects holes} {
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        set kept {}
        foreach rect $rects {
            if {![overlaps $rect $hole]} {
                lappend kept $rect
                continue
            }
            lassign $rect x0 y0 x1 y1
            if {$hx0 > $x0} {
                lappend kept [list $x0 $y0 $hx0 $y1]
            }
            if {$hx1 < $x1} {
                lappend kept [list $hx1 $y0 $x1 $y1]
            }
            set mx0 [expr {max($x0, $hx0)}]
            set mx1 [expr {min($x1, $hx1)}]
            if {$hy0 > $y0} {
                lappend kept [list $mx0 $y0 $mx1 $hy0]
            }
            if {$hy1 < $y1} {
                lappend kept [list $mx0 $hy1 $mx1 $y1]
            }
        }
        set rects $kept
    }
    return $rects
}

# Outline
# The die is a rectangle less the northeast notch. LEF gives a block one rectangle, so SIZE is the
# bounding box, and the obstructions below cover the outline without the notch.
set points [lsort -unique [[$block getDieAreaPolygon] getPoints]]
set xs [lsort -integer -unique [lmap point $points {lindex $point 0}]]
set ys [lsort -integer -unique [lmap point $points {lindex $point 1}]]
if {[llength $points] != 6 || [llength $xs] != 3 || [llength $ys] != 3} {
    utl::error FLW 331 "top abstract: the die is not a rectangle less one corner: $points"
}
lassign $xs x0 notch_x x1
lassign $ys y0 notch_y y1
if {"$x1 $y1" in $points || "$notch_x $notch_y" ni $points || "$x0 $y1" ni $points} {
    utl::error FLW 332 "top abstract: the missing corner is not the northeast one: $points"
}
set outline [list [list $x0 $y0 $x1 $notch_y] [list $x0 $notch_y $notch_x $y1]]

# Signal pins
# Each pin keeps its shape and layer from the database, and its obstruction keeps one minimum spacing
# clear round it, so the chip's wire reaches it on its own layer from outside the block.
set clock_ports $::env(CLOCK_PORTS)
set pins {}
set holes {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend shapes [list [$layer getName] $rect]
            set space [$layer getSpacing]
            lassign $rect px0 py0 px1 py1
            dict lappend holes [$layer getName] [list [expr {$px0 - $space}] [expr {$py0 - $space}] \
                [expr {$px1 + $space}] [expr {$py1 + $space}]]
        }
    }
    if {![llength $shapes]} {
        utl::error FLW 333 "top abstract: pin $name has no shape"
    }
    set direction [string toupper [$bterm getIoType]]
    set use [expr {$name in $clock_ports ? "CLOCK" : "SIGNAL"}]
    lappend pins [list $name $direction $use $shapes]
}
foreach name $clock_ports {
    if {$name ni [lmap pin $pins {lindex $pin 0}]} {
        utl::error FLW 334 "top abstract: no clock pin $name"
    }
}

# Supply pins
# The chip's bumps land on pads above the top metal that join the straps of their own net beneath
# them, so each supply net's pin is its straps on that layer.
set supply_layer $::env(SUPPLY_LAYER)
foreach {net use} {VDD POWER VSS GROUND} {
    set shapes {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_layer} {
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lappend shapes [list $supply_layer $rect]
                dict lappend holes $supply_layer $rect
            }
        }
    }
    if {![llength $shapes]} {
        utl::error FLW 335 "top abstract: $net has no strap on $supply_layer"
    }
    lappend pins [list $net INOUT $use $shapes]
}

# Obstructions on every routing layer from M1 up to the supply layer
set obstructions {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    set layer_holes [expr {[dict exists $holes $name] ? [dict get $holes $name] : {}}]
    lappend obstructions [list $name [subtract $outline $layer_holes]]
    if {$name eq $supply_layer} {
        break
    }
}

# LEF
set channel [open $::env(VIEW_LEF) w]
puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $channel "MACRO louver_src"
puts $channel "  CLASS BLOCK ;"
puts $channel "  ORIGIN 0 0 ;"
puts $channel "  FOREIGN louver_src 0 0 ;"
puts $channel "  SIZE [microns [expr {$x1 - $x0}]] BY [microns [expr {$y1 - $y0}]] ;"
foreach pin $pins {
    lassign $pin name direction use shapes
    puts $channel "  PIN $name"
    puts $channel "    DIRECTION $direction ;"
    puts $channel "    USE $use ;"
    puts $channel "    PORT"
    set current ""
    foreach shape [lsort -index 0 [lsort -integer -index {1 1} [lsort -integer -index {1 0} $shapes]]] {
        lassign $shape layer rect
        if {$layer ne $current} {
            puts $channel "      LAYER $layer ;"
            set current $layer
        }
        puts $channel "        RECT [microns $rect] ;"
    }
    puts $channel "    END"
    puts $channel "  END $name"
}
puts $channel "  OBS"
set count 0
foreach entry $obstructions {
    lassign $entry layer rects
    puts $channel "    LAYER $layer ;"
    foreach rect [lsort -integer -index 1 [lsort -integer -index 0 $rects]] {
        puts $channel "      RECT [microns $rect] ;"
        incr count
    }
}
puts $channel "  END"
puts $channel "END louver_src\n\nEND LIBRARY"
close $channel

puts "top abstract: [llength $pins] pins, $count obstruction rectangles on [llength $obstructions] layers,\
    notch from ([microns "$notch_x $notch_y"]) um"
