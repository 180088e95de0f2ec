# Top scan chains and scan enable tree, after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set core_chain_count 32
set fabric_chain 32

proc is_buffer {inst} {
    return [regexp {^BUFx} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        utl::error FLW 121 "scan stitch: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[string map {[ _ ] {}} $name]_net"]
        $port connect $net
    }
    return $net
}

proc iterm_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

proc pin_center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Disconnect every load below a net, removing the buffers on the way, and return the loads.
# An inverter on the way would turn the signal over, so it stops the script.
proc detach_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                lappend loads {*}[detach_loads $output]
                odb::dbNet_destroy $output
            }
        } elseif {[regexp {^INV} [[$inst getMaster] getName]]} {
            utl::error FLW 122 "scan stitch: inverter [$inst getName] on [$net getName]"
        } else {
            $iterm disconnect
            lappend loads $iterm
        }
    }
    return $loads
}

# Remove a net that drives nothing, with its buffer or tie driver and what only fed that driver
proc prune_net {net} {
    if {[$net getBTermCount] > 0} {
        return
    }
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        return
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
        return
    }
    set master [[$driver getMaster] getName]
    if {[is_buffer $driver]} {
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        if {$input ne "NULL"} {
            prune_net $input
        }
    } elseif {[regexp {^TIE} $master]} {
        odb::dbInst_destroy $driver
    }
}

# A buffer placed at a pin location; the detailed placer legalizes it.
proc buffer_at {block master name location input output} {
    set buffer [odb::dbInst_create $block $master $name]
    if {$input ne "NULL"} {
        [$buffer findITerm A] connect $input
    }
    [$buffer findITerm Y] connect $output
    set core [$block getCoreArea]
    lassign $location x y
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# The flop that drives a net, through buffers and inverters, or NULL
proc source_flop {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "NULL"
        }
        set inst [$driver getInst]
        if {[is_flop $inst]} {
            return $inst
        }
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return "NULL"
        }
        set net [[$inst findITerm A] getNet]
    }
    return "NULL"
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Banks by the index at the end of their instance name
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_bank([0-9]+)$} [$inst getName] -> index]} {
        dict set banks $index $inst
    }
}
set bank_count [expr {$core_chain_count / 4}]
if {[dict size $banks] != $bank_count} {
    utl::error FLW 123 "scan stitch: [dict size $banks] banks found, $bank_count expected"
}

# Scan flops by clock domain
set core_clock [port_net $block core_clk]
set fabric_clock [port_net $block fabric_clk]
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        utl::error FLW 124 "scan stitch: [$inst getName] is already stitched"
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq $core_clock} {
        lappend core_flops $inst
    } elseif {$clock eq $fabric_clock} {
        lappend fabric_flops $inst
    } else {
        utl::error FLW 125 "scan stitch: [$inst getName] is clocked by neither core_clk nor fabric_clk"
    }
}

# Synchronizer first stages: flops whose data comes from a flop of the other domain
set first_stages {}
foreach inst [concat $core_flops $fabric_flops] {
    set source [source_flop [[$inst findITerm D] getNet]]
    if {$source ne "NULL" && [[$source findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
        dict set first_stages [$inst getName] 1
    }
}
puts "scan stitch: [llength $core_flops] core and [llength $fabric_flops] fabric scan flops"
puts "scan stitch: synchronizer first stages [dict keys $first_stages]"

# Chain ports and bank pins, freed of what the RTL and the port buffering left on them
for {set chain 0} {$chain <= $fabric_chain} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set loads [detach_loads [port_net $block "scan_in\[$chain\]"]]
    foreach load $loads {
        if {![[[$load getInst] getMaster] isBlock] || ![string match scan_in* [[$load getMTerm] getName]]} {
            utl::error FLW 126 "scan stitch: scan_in\[$chain\] drives [[$load getInst] getName]"
        }
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
        $out_port disconnect
        prune_net $old_net
    }
}

# Share of each chain, balanced to one flop
set core_count [llength $core_flops]
set chain_size {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    lappend chain_size [expr {($chain + 1) * $core_count / $core_chain_count - $chain * $core_count / $core_chain_count}]
}

# Heads and tails at the scan pins
# A scan port leaves its link only 60% of the cycle, so each chain starts with a short head and
# ends with a short tail of the core flops nearest the scan pins. The long wires to and from the
# pins then lie on links between flops, which have the whole cycle. Heads come from the west half
# of that pool, below the scan_in pins, and tails from the east half, below the scan_out pins,
# each cut into runs by x in chain order.
set head_length 2
set tail_length 2
lassign [pin_center [$block findBTerm "scan_in\[0\]"]] first_x first_y
lassign [pin_center [$block findBTerm "scan_out\[[expr {$core_chain_count - 1}]\]"]] last_x last_y
set pins_middle [list [expr {($first_x + $last_x) / 2}] [expr {($first_y + $last_y) / 2}]]
set candidates {}
foreach inst $core_flops {
    if {![dict exists $first_stages [$inst getName]]} {
        lappend candidates [list [manhattan [$inst getLocation] $pins_middle] $inst]
    }
}
set pool_count [expr {$core_chain_count * ($head_length + $tail_length)}]
set pool [lrange [lsort -integer -index 0 $candidates] 0 [expr {$pool_count - 1}]]
set pool [lsort -integer -index 0 [lmap item $pool {list [lindex [[lindex $item 1] getLocation] 0] [lindex $item 1]}]]
set head_pool [lrange $pool 0 [expr {$core_chain_count * $head_length - 1}]]
set tail_pool [lrange $pool [expr {$core_chain_count * $head_length}] end]

# Each run in order of its distance from the chain's pin, towards it in a tail
proc run_by_distance {block pin pool length chain order} {
    set run [lrange $pool [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set here [pin_center [$block findBTerm $pin]]
    set run [lmap item $run {list [manhattan $here [[lindex $item 1] getLocation]] [lindex $item 1]}]
    return [lmap item [lsort -integer $order -index 0 $run] {lindex $item 1}]
}
set heads {}
set tails {}
set pooled {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    dict set heads $chain [run_by_distance $block "scan_in\[$chain\]" $head_pool $head_length $chain -increasing]
    dict set tails $chain [run_by_distance $block "scan_out\[$chain\]" $tail_pool $tail_length $chain -decreasing]
    foreach inst [concat [dict get $heads $chain] [dict get $tails $chain]] {
        dict set pooled [$inst getName] 1
    }
}
set body_flops {}
foreach inst $core_flops {
    if {![dict exists $pooled [$inst getName]]} {
        lappend body_flops $inst
    }
}
set body_size [lmap size $chain_size {expr {$size - $head_length - $tail_length}}]

# Geometry of each bank's four chains: the north pins they start from and the bank pins they end at
foreach bank [dict keys $banks] {
    set inst [dict get $banks $bank]
    set start_x 0
    set start_y 0
    set end_x 0
    set end_y 0
    set capacity 0
    for {set lane 0} {$lane < 4} {incr lane} {
        set chain [expr {4 * $bank + $lane}]
        lassign [pin_center [$block findBTerm "scan_in\[$chain\]"]] x y
        set start_x [expr {$start_x + $x / 4}]
        set start_y [expr {$start_y + $y / 4}]
        lassign [pin_center [$inst findITerm "scan_in\[$lane\]"]] x y
        set end_x [expr {$end_x + $x / 4}]
        set end_y [expr {$end_y + $y / 4}]
        incr capacity [lindex $body_size $chain]
    }
    dict set start $bank [list $start_x $start_y]
    dict set end $bank [list $end_x $end_y]
    dict set free $bank $capacity
    dict set share $bank {}
}

# Share of each bank
# The cost of a flop for a bank is its detour on the way from the north pins to the bank, which
# is zero inside the box they span. Flops go in order of regret (what a second choice would
# cost them more) to the cheapest bank with room left.
set bids {}
foreach inst $body_flops {
    set location [$inst getLocation]
    set costs {}
    foreach bank [dict keys $banks] {
        set cost [expr {[manhattan $location [dict get $start $bank]] + [manhattan $location [dict get $end $bank]] \
            - [manhattan [dict get $start $bank] [dict get $end $bank]]}]
        lappend costs [list $bank $cost]
    }
    set costs [lsort -integer -index 1 $costs]
    set regret [expr {[lindex $costs 1 1] - [lindex $costs 0 1]}]
    lappend bids [list $regret $inst [lmap pair $costs {lindex $pair 0}]]
}
foreach bid [lsort -integer -decreasing -index 0 $bids] {
    lassign $bid regret inst choices
    foreach bank $choices {
        if {[dict get $free $bank] > 0} {
            dict lappend share $bank $inst
            dict incr free $bank -1
            break
        }
    }
}

# Order a chain so that its last flop is no synchronizer first stage
proc settle_end {chain first_stages} {
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
        if {![dict exists $first_stages [[lindex $chain $i] getName]]} {
            set last [lindex $chain $i]
            set chain [lreplace $chain $i $i]
            return [linsert $chain end $last]
        }
    }
    utl::error FLW 127 "scan stitch: a chain of synchronizer first stages only"
}

# Link flops in order from a net and return the last one's output net
proc link {block previous flops} {
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [iterm_net $block [$inst findITerm QN] "[$inst getName]_scan_qn"]
    }
    return $previous
}

# Stitch a chain: scan_in, the flops, then the end pin
proc stitch {block buffer_master chain flops end_iterm} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    buffer_at $block $buffer_master "scan_in_${chain}_buffer" [pin_center $in_port] \
        [port_net $block "scan_in\[$chain\]"] $previous
    $end_iterm connect [link $block $previous $flops]
}

# Each bank's share in four fans round its pins, west to east, each run from the north pins
# towards the bank
foreach bank [lsort -integer [dict keys $banks]] {
    set inst [dict get $banks $bank]
    lassign [dict get $end $bank] end_x end_y
    lassign [dict get $start $bank] start_x start_y
    set away [expr {$start_y > $end_y ? 1 : -1}]
    set axis_x [expr {double($end_x - $start_x)}]
    set axis_y [expr {double($end_y - $start_y)}]
    set axis_length [expr {$axis_x * $axis_x + $axis_y * $axis_y}]
    set fans {}
    foreach flop [dict get $share $bank] {
        lassign [$flop getLocation] x y
        set angle [expr {atan2($x - $end_x, $away * ($y - $end_y))}]
        set along [expr {(($x - $start_x) * $axis_x + ($y - $start_y) * $axis_y) / $axis_length}]
        lappend fans [list $angle $along $flop]
    }
    set fans [lsort -real -index 0 $fans]
    set first 0
    for {set lane 0} {$lane < 4} {incr lane} {
        set chain [expr {4 * $bank + $lane}]
        set size [lindex $body_size $chain]
        set fan [lsort -real -index 1 [lrange $fans $first [expr {$first + $size - 1}]]]
        incr first $size

        # Rows across the fan, taken in turn from either side, keep each link short
        set row_size [expr {int(ceil(sqrt($size)))}]
        set flops {}
        for {set row 0} {$row * $row_size < $size} {incr row} {
            set cells [lrange $fan [expr {$row * $row_size}] [expr {($row + 1) * $row_size - 1}]]
            set order [expr {$row % 2 ? "-decreasing" : "-increasing"}]
            lappend flops {*}[lmap item [lsort -real $order -index 0 $cells] {lindex $item 2}]
        }
        set flops [concat [dict get $heads $chain] [settle_end $flops $first_stages]]
        stitch $block $buffer_master $chain $flops [$inst findITerm "scan_in\[$lane\]"]

        # The bank's scan_out runs through the tail to the top's, through a buffer at the pin
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        set out_net [odb::dbNet_create $block "scan_out_${chain}_port"]
        $out_port connect $out_net
        set bank_out [iterm_net $block [$inst findITerm "scan_out\[$lane\]"] "scan_out_${chain}_bank"]
        set tail [dict get $tails $chain]
        buffer_at $block $buffer_master "scan_out_${chain}_buffer" [pin_center $out_port] \
            [link $block $bank_out $tail] $out_net
        puts "scan stitch: chain $chain holds [llength $flops] top flops, [$inst getName] scan_in\[$lane\]\
            and [llength $tail] more"
    }
}

# Fabric chain by nearest neighbour from its scan_in pin, out to scan_out[32]
set here [pin_center [$block findBTerm "scan_in\[$fabric_chain\]"]]
set left $fabric_flops
set ordered {}
while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    for {set i 0} {$i < [llength $left]} {incr i} {
        set distance [manhattan $here [[lindex $left $i] getLocation]]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $i
            set best_distance $distance
        }
    }
    set flop [lindex $left $best]
    lappend ordered $flop
    set here [$flop getLocation]
    set left [lreplace $left $best $best]
}
set ordered [settle_end $ordered $first_stages]
set out_port [$block findBTerm "scan_out\[$fabric_chain\]"]
set out_net [odb::dbNet_create $block "scan_out_${fabric_chain}_port"]
$out_port connect $out_net
set chain_end [odb::dbNet_create $block "scan_out_${fabric_chain}_chain"]
set buffer [buffer_at $block $buffer_master "scan_out_${fabric_chain}_buffer" [pin_center $out_port] \
    $chain_end $out_net]
stitch $block $buffer_master $fabric_chain $ordered [$buffer findITerm A]
puts "scan stitch: chain $fabric_chain holds [llength $ordered] fabric flops"

# Scan enable tree
# The loads are grouped by halving the longer side until each group fits one buffer, and each
# buffer sits on the load nearest the group's centre. Levels repeat until the port can drive
# the top level.
set fanout 16
set enable_net [port_net $block scan_en]
set nodes {}
foreach load [detach_loads $enable_net] {
    set name [[$load getMTerm] getName]
    if {$name ne "SE" && $name ne "scan_en"} {
        utl::error FLW 128 "scan stitch: scan_en drives [[$load getInst] getName]/$name"
    }
    lassign [pin_center $load] x y
    lappend nodes [list $x $y $load]
}
puts "scan stitch: scan_en reaches [llength $nodes] pins"

proc split_groups {nodes fanout} {
    if {[llength $nodes] <= $fanout} {
        return [list $nodes]
    }
    set xs [lmap node $nodes {lindex $node 0}]
    set ys [lmap node $nodes {lindex $node 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $nodes]
    set groups [expr {([llength $nodes] + $fanout - 1) / $fanout}]
    set middle [expr {($groups / 2) * $fanout}]
    return [concat [split_groups [lrange $sorted 0 [expr {$middle - 1}]] $fanout] \
        [split_groups [lrange $sorted $middle end] $fanout]]
}

set level 0
while {[llength $nodes] > $fanout} {
    set parents {}
    set index 0
    foreach group [split_groups $nodes $fanout] {
        set center_x [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 0}]] / [llength $group]}]
        set center_y [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / [llength $group]}]
        set nearest [lindex [lsort -integer -index 0 [lmap node $group {
            list [manhattan [list $center_x $center_y] $node] {*}$node
        }]] 0]
        set net [odb::dbNet_create $block "scan_en_${level}_$index"]
        foreach node $group {
            [lindex $node 2] connect $net
        }
        set buffer [buffer_at $block $buffer_master "scan_en_buffer_${level}_$index" \
            [lrange $nearest 1 2] NULL $net]
        lappend parents [list {*}[lrange $nearest 1 2] [$buffer findITerm A]]
        incr index
    }
    puts "scan stitch: scan_en level $level has $index buffers"
    set nodes $parents
    incr level
}
foreach node $nodes {
    [lindex $node 2] connect $enable_net
}
