# Picture of ECO 1's cells in the top's layout, from the ECO's DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory {fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$memory.lef
}
read_lef $::env(BANK_LEF)
read_def $::env(LAYOUT_DEF)

# The window holds every new cell with 3 um around them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] eco1_*]
if {[llength $added] == 0} {
    error "no ECO cells in $::env(LAYOUT_DEF)"
}
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $added {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {3.0 * $dbu}]
set area [list [expr {($x0 - $margin) / $dbu}] [expr {($y0 - $margin) / $dbu}] \
    [expr {($x1 + $margin) / $dbu}] [expr {($y1 + $margin) / $dbu}]]

# Only the nets that the ECO routed again keep their wires, in this session alone, so the picture
# shows the new cells with their connections among the released cells.
set touched {}
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
save_image -area $area -width $::env(IMAGE_WIDTH) -display_option {Instances/Physical/* false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_IMAGE)
