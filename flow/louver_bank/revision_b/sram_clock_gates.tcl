# SRAM clock gates
# In revision B each SRAM clock pin is driven by a clock gate of its own from the RTL, sized for the
# pin, which takes the place of the released partition's buffer at the pin. Before the tree is built,
# each gate moves just outside the macro edge that carries its pin, as that buffer stood, so the
# gate's output net is a stub and the tree's sink is the gate's clock pin beside the SRAM pin.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm core_clk] getNet]

set pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend pins $iterm
        }
    }
}
if {[llength $pins] != 20} {
    utl::error FLW 181 "sram clock gates: expected 20 SRAM clock pins, found [llength $pins]"
}

set ::sram_clock_gates {}
foreach iterm $pins {
    set macro [$iterm getInst]
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq $clock_net} {
        utl::error FLW 182 "sram clock gates: [$macro getName]/[[$iterm getMTerm] getName] is not behind a gate"
    }
    set drivers {}
    set loads 0
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            lappend drivers $other
        } else {
            incr loads
        }
    }
    set gate [[lindex $drivers 0] getInst]
    set master [[$gate getMaster] getName]
    if {[llength $drivers] != 1 || $loads != 1 || ![string match ICG* $master]} {
        utl::error FLW 183 "sram clock gates: [$net getName] has [llength $drivers] drivers ($master) and $loads loads"
    }
    if {[[$gate findITerm CLK] getNet] ne $clock_net} {
        utl::error FLW 184 "sram clock gates: [$gate getName] is not clocked from core_clk"
    }

    # Just outside the macro edge that carries the pin; the detailed placer legalizes it.
    set pin_box [$iterm getBBox]
    set macro_box [$macro getBBox]
    set gate_master [$gate getMaster]
    if {[$pin_box xMin] >= ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set x [expr {[$macro_box xMax] + $dbu / 2}]
    } else {
        set x [expr {[$macro_box xMin] - [$gate_master getWidth] - $dbu / 2}]
    }
    set y [expr {([$pin_box yMin] + [$pin_box yMax] - [$gate_master getHeight]) / 2}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    $net setSigType CLOCK
    lappend ::sram_clock_gates [$gate getName]
}
detailed_placement
puts "sram clock gates: [llength $::sram_clock_gates] SRAM clock pins behind gates of their own, placed at the pins"

# Clock wires on M5
# The platform prices clock wires at 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer M5
