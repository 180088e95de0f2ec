# SRAM clock buffers
# The tree builder puts macros on a tree of their own, clocked apart from the flops, and a 25 fF SRAM
# clock pin hung on a flop leaf slows that leaf. So before the tree is built, each SRAM clock pin leaves
# the clock net for a buffer of its own beside the pin, whose input stays on the net. The builder then
# takes these inputs as sinks among the flops and balances the time behind them with the flops'.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set clock_net [[$block findBTerm core_clk] getNet]

set pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend pins $iterm
    }
}
if {[llength $pins] != 20} {
    utl::error FLW 141 "sram clocks: expected 20 SRAM clock pins on [$clock_net getName], found [llength $pins]"
}

set ::sram_clock_buffers {}
foreach iterm $pins {
    set macro [$iterm getInst]
    # Plain names, since a SPEF reader stops at the escaped brackets of the macro names.
    set label [string map {\\ {} [ _ ] {} . _} "[$macro getName].[[$iterm getMTerm] getName]"]
    set buffer [odb::dbInst_create $block $buffer_master "${label}_clock_buffer"]
    set pin_net [odb::dbNet_create $block "${label}_clock"]
    $pin_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm Y] connect $pin_net
    [$buffer findITerm A] connect $clock_net

    # Just outside the macro edge that carries the pin; the detailed placer legalizes it.
    set pin_box [$iterm getBBox]
    set macro_box [$macro getBBox]
    if {[$pin_box xMin] >= ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set x [expr {[$macro_box xMax] + $dbu / 2}]
    } else {
        set x [expr {[$macro_box xMin] - [$buffer_master getWidth] - $dbu / 2}]
    }
    set y [expr {([$pin_box yMin] + [$pin_box yMax] - [$buffer_master getHeight]) / 2}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::sram_clock_buffers [$buffer getName]
}
detailed_placement
puts "sram clocks: [llength $::sram_clock_buffers] SRAM clock pins behind buffers of their own"

# Clock wires on M5
# The platform prices clock wires at 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer M5
