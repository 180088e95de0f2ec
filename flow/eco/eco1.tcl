# Functional ECO 1 on the released top: a write to SUPERSTEPS clears it
#
# Each supersteps register keeps its released next-state logic, and a clear term is put in front of
# its D pin: bit 0 takes the release of the same cycle, the others go to 0. The clear is decoded
# from the handshake's request, the held write flag and the held address, as the write to DROPPED
# is. The new cells go into free rows beside the registers, and no placed cell moves.

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Routing state of the released layout, with the top's layers and capacities
set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(LOUVER_FLOW_DIR)/global_route.tcl
global_route -start_incremental

# Nets by register pin
proc register {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no register $name in the released layout"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: [$inst getName]/$pin is not connected"
    }
    return $net
}

# The copy of a register's stored value that lies closest to a point, found through the buffers
# and inverters behind its QN pin. The repair steps have buffered these nets, and taking the near
# copy keeps the new wires short.
proc stored_value {name x y} {
    set queue [list [list [pin_net [register $name] QN] 0]]
    set best ""
    set best_distance 1e12
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)x} $master kind]} {
                set out [$inst findITerm Y]
                set next [$out getNet]
                if {$next eq "NULL"} {
                    continue
                }
                set next_inverted [expr {$kind eq "INVx" ? !$inverted : $inverted}]
                lappend queue [list $next $next_inverted]
                if {$next_inverted} {
                    lassign [$inst getLocation] ix iy
                    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best $next
                    }
                }
            }
        }
    }
    if {$best eq ""} {
        error "ECO: no buffered true copy of $name"
    }
    return $best
}

# Registers that the change reads or writes
set supersteps_width 32
set supersteps {}
for {set bit 0} {$bit < $supersteps_width} {incr bit} {
    lappend supersteps [register "u_cfg_regs.supersteps\\\[$bit\\\]\$_DFFE_PP_"]
}
set address {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend address [pin_net [register "u_cdc_handshake.held_address\\\[$bit\\\]\$_DFFE_PP_"] QN]
}
set request_seen_n [pin_net [register "u_cdc_handshake.u_sync_request.q\$_DFF_P_"] QN]
set armed_n [pin_net [register "u_cdc_handshake.core_armed\$_DFF_P_"] QN]
set acknowledge_n [pin_net [register "u_cdc_handshake.acknowledge_line\$_DFFE_PP_"] QN]
set write_n [pin_net [register "u_cdc_handshake.held_write\$_DFFE_PP_"] QN]

# The registers' centre, where the new cells start before legalization
set sum_x 0
set sum_y 0
foreach inst $supersteps {
    lassign [$inst getLocation] ix iy
    incr sum_x $ix
    incr sum_y $iy
}
set centre_x [expr {$sum_x / $supersteps_width}]
set centre_y [expr {$sum_y / $supersteps_width}]
set release [stored_value "u_cfg_regs.step_release\$_DFF_P_" $centre_x $centre_y]
set reset_n [stored_value "core_rst_pipe_n\\\[1\\\]\$_DFF_P_" $centre_x $centre_y]

# New cells and nets
set added {}
proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "ECO: net $name exists"
    }
    return $net
}

proc add_cell {name master_name pins x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no cell $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        error "ECO: instance $name exists"
    }
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    return $inst
}

# Cells and nets take the ECO's prefix, and the nets a second one, since a netlist can't give a
# cell and a net one name.
set prefix eco1_
set request_write [add_net ${prefix}net_request_write]
set address_high [add_net ${prefix}net_address_high]
set address_low [add_net ${prefix}net_address_low]
set address_top [add_net ${prefix}net_address_top]
set clear [add_net ${prefix}net_supersteps_clear]
set clear_n [add_net ${prefix}net_supersteps_clear_n]

# Clear decode: request, write and address 0x1C, from the registers' QN pins
add_cell ${prefix}request_write NOR3x1_ASAP7_75t_R \
    [dict create A $request_seen_n B $armed_n C $write_n Y $request_write] $centre_x $centre_y
add_cell ${prefix}address_high NOR3x1_ASAP7_75t_R \
    [dict create A [lindex $address 2] B [lindex $address 3] C [lindex $address 4] Y $address_high] \
    $centre_x $centre_y
add_cell ${prefix}address_low AND3x1_ASAP7_75t_R \
    [dict create A $acknowledge_n B [lindex $address 0] C [lindex $address 1] Y $address_low] \
    $centre_x $centre_y
add_cell ${prefix}address_top AND3x1_ASAP7_75t_R \
    [dict create A [lindex $address 5] B [lindex $address 6] C [lindex $address 7] Y $address_top] \
    $centre_x $centre_y
add_cell ${prefix}clear AND4x1_ASAP7_75t_R \
    [dict create A $request_write B $address_high C $address_low D $address_top Y $clear] \
    $centre_x $centre_y
add_cell ${prefix}clear_n INVx3_ASAP7_75t_R [dict create A $clear Y $clear_n] $centre_x $centre_y

# Clear term at each D pin
# Bit 0 loads the release of the same cycle outside reset, and the other bits load 0.
for {set bit 0} {$bit < $supersteps_width} {incr bit} {
    set inst [lindex $supersteps $bit]
    set d [$inst findITerm D]
    set old [$d getNet]
    set new [add_net ${prefix}net_supersteps_d_$bit]
    $d disconnect
    $d connect $new
    lassign [$inst getLocation] ix iy
    if {$bit == 0} {
        add_cell ${prefix}supersteps_d_$bit AO32x1_ASAP7_75t_R \
            [dict create A1 $clear A2 $release A3 $reset_n B1 $old B2 $clear_n Y $new] $ix $iy
    } else {
        add_cell ${prefix}supersteps_d_$bit AND2x2_ASAP7_75t_R [dict create A $old B $clear_n Y $new] $ix $iy
    }
}
puts "ECO: [llength $added] cells added"

# Room in the rows
# The fill and decap cells nearest the registers make way for about three times the new cells'
# area, and every other cell is locked while the new ones are legalized.
set fill_pattern {^(DECAPx[0-9]+|FILLER|FILLERxp5)_ASAP7_75t_}
set needed 0
foreach inst $added {
    set master [$inst getMaster]
    incr needed [expr {3 * [$master getWidth] * [$master getHeight]}]
}
set fill {}
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} {
        continue
    }
    if {[regexp $fill_pattern [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] ix iy
        lappend fill [list [expr {abs($ix - $centre_x) + abs($iy - $centre_y)}] $inst]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set removed_fill 0
set freed 0
set reach 0
foreach entry [lsort -real -index 0 $fill] {
    if {$freed >= $needed} {
        break
    }
    lassign $entry distance inst
    set master [$inst getMaster]
    incr freed [expr {[$master getWidth] * [$master getHeight]}]
    set reach $distance
    odb::dbInst_destroy $inst
    incr removed_fill
}
puts [format "ECO: %d fill and decap cells removed within %.2f um of the registers' centre, %.2f um2 freed" \
    $removed_fill [expr {$reach / double($dbu)}] [expr {$freed / double($dbu) / $dbu}]]

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set fill_cells {}
foreach threshold {R L SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${size}_ASAP7_75t_$threshold
    }
}
filler_placement $fill_cells

# Incremental routing of the touched nets
# Every net that gained or lost a pin is routed again, new and old alike.
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
    -output_drc $::env(ECO_REPORTS)/eco1_route_drc.rpt
global_connect

# The new cells and fill take their supply pins from the start database's global connection rules;
# a database without them leaves the pins on no net.
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose > 0} {
    error "ECO: $loose supply pins are on no net after global_connect"
}

# Record of the change
set record [open $::env(ECO_REPORTS)/eco1_cells.txt w]
puts $record "# cell master x_um y_um"
foreach inst $added {
    lassign [$inst getLocation] ix iy
    puts $record [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$ix / double($dbu)}] [expr {$iy / double($dbu)}]]
}
close $record
set record [open $::env(ECO_REPORTS)/eco1_nets.txt w]
puts $record "# nets routed again"
foreach name [lsort [dict keys $touched]] {
    puts $record $name
}
close $record
puts "ECO: [dict size $touched] nets routed again, $removed_fill fill and decap cells removed"

write_db $::env(ECO_RESULT_DB)
