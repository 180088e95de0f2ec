# Scan flop swap
# Each plain flop with a scan twin (DFFHQNx1-3, DFFLQNx1-3) is replaced by that twin under the same
# name, with its shift enable on scan_en. The shift inputs stay open until the chains are stitched
# after global placement. Flops without a twin, such as the reset synchronizers, stay as they are.

set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    utl::error FLW 101 "scan swap: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $master -> edge drive flavour]} {
        continue
    }
    set twin [$db findMaster "SDF${edge}x${drive}_$flavour"]
    if {$twin eq "NULL"} {
        utl::error FLW 102 "scan swap: no scan twin for $master"
    }

    # Note the nets, remove the flop and create its twin under the same name
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        set iterm [$inst findITerm $pin]
        dict set nets $pin [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
}

puts "scan swap: $swapped flops replaced by scan flops"
if {$swapped == 0} {
    utl::error FLW 103 "scan swap: no flop was swapped"
}
