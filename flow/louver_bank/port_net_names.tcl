# Nets named like a port they are not on
# A net that the scan stitch takes off a port keeps that port's name, and a netlist written from the
# layout then reads the net as the port: the scan_out[0] tie net of the bin SRAMs' constant write data
# bits came out as a second driver of scan_out[0]. Such a net gets a name of its own.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set port [$block findBTerm [$net getName]]
    if {$port ne "NULL" && [$port getNet] ne $net} {
        set name "[string map {[ _ ] {}} [$net getName]]_inner"
        puts "port net names: [$net getName] is not on its port, renamed $name"
        $net rename $name
    }
}
