# A stage's netlist for eqcheck, run in laypnr on a copy of the database in memory

read_db $::env(STAGE_DB)
set block [ord::get_db_block]

proc port_of {name ports} {
    foreach port $ports {
        if {$name eq $port || [string match "$port\\\[*\\\]" $name]} {
            return 1
        }
    }
    return 0
}

# Scan outputs
# The chains are stitched after synthesis, so these outputs have no counterpart in the reference.
set removed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [port_of [$bterm getName] $::env(EQUIV_REMOVED_OUTPUTS)]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}

# Scan inputs of the black boxes
# The box pins are compared, and in the netlist these carry the chains, so they are cut here and
# in the reference. The box outputs stay, because their loads would otherwise be left undriven.
set cut 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(EQUIV_BOXES)} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [port_of [[$iterm getMTerm] getName] $::env(EQUIV_BOX_INPUTS)]} {
            $iterm disconnect
            incr cut
        }
    }
}
puts "equivalence netlist: $removed output bits removed, $cut box pins cut"
if {$removed == 0 && [llength $::env(EQUIV_REMOVED_OUTPUTS)]} {
    error "no output matches $::env(EQUIV_REMOVED_OUTPUTS)"
}
if {$cut == 0 && [llength $::env(EQUIV_BOXES)]} {
    error "no pin of $::env(EQUIV_BOXES) matches $::env(EQUIV_BOX_INPUTS)"
}

# Cells without signal pins
# Taps, fillers and decaps have no function for the check to read.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
