# Scan stitch by location
# The scan flops are split into SCAN_CHAINS vertical strips of equal count, west to east. Each chain
# runs up the west half of its strip and down the east half, so that both its ends lie near the
# south edge, where scan_in[k] and scan_out[k] sit. Each chain port gets a buffer beside its pin,
# since the flow buffered the ports before the chains existed.

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        utl::error FLW 111 "scan stitch: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $port connect $net
    }
    return $net
}

# A buffer between a port and the net inside, placed at the pin; the detailed placer legalizes it.
proc buffer_at {block master port outer inner} {
    set name "[string map {[ _ ] {}} [$port getName]]_buffer"
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
    set pin [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# Scan flops by location
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        utl::error FLW 112 "scan stitch: [$inst getName] is already stitched"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    utl::error FLW 113 "scan stitch: $flop_count scan flops for $chain_count chains"
}
set flops [lsort -integer -index 0 $flops]

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set strip [lrange $flops $first $last]
    set middle [expr {[llength $strip] / 2}]
    set upward [lsort -integer -index 1 [lrange $strip 0 [expr {$middle - 1}]]]
    set downward [lsort -integer -decreasing -index 1 [lrange $strip $middle end]]

    # scan_in, then every flop's shift input from the one before, then scan_out
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    buffer_at $block $port_buffer $in_port [port_net $block "scan_in\[$chain\]"] $previous
    foreach flop [concat $upward $downward] {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst]
    }

    # The RTL ties scan_out low until the chains exist: drop that tie and drive the port from the chain.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$out_port eq "NULL"} {
        utl::error FLW 114 "scan stitch: no port scan_out\[$chain\]"
    }
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
        $out_port disconnect
        set loads [expr {[$old_net getITermCount] + [$old_net getBTermCount]}]
        set driver [$old_net getFirstOutput]
        if {$loads <= 1} {
            if {$driver ne "NULL"} {
                odb::dbInst_destroy [$driver getInst]
            }
            odb::dbNet_destroy $old_net
        }
    }
    set out_net [odb::dbNet_create $block "scan_out_${chain}_port"]
    $out_port connect $out_net
    buffer_at $block $port_buffer $out_port $previous $out_net
    puts "scan stitch: chain $chain holds [llength $strip] flops"
}
