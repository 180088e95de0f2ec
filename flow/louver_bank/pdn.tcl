# Bank power grid
# M1 and M2 rails under the cells, M5 and M6 straps over the core, M5 straps over the SRAMs' M4
# supply bars, and supply pins on M6 for the top's M7 to drop onto. The SRAM grid keeps the core's M5
# straps 0.5 um from the SRAMs' pin sides only, so that they run on into the strip between the rows.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at 2.7 um, twice as dense as the cells alone need: each M2 rail reaches M5 through one stack of
# single vias, and in the SRAM channels, where the SRAM clock buffers stand, one strap pair per
# channel left 1.1% of drop at the channels' ends.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3

# One M6 pair runs in the strip between the bin row and the destination row. The core's M5 straps
# reach that strip from the destination row's channels below and the bin row's channels above, and
# the pair joins them, since over the SRAMs M5 belongs to the SRAM grid alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dest_top ""
set bin_bottom ""
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 { set dest_top [expr {max([$box yMax], $dest_top eq "" ? 0 : $dest_top)}] }
        fakeram_256x64 { set bin_bottom [expr {min([$box yMin], $bin_bottom eq "" ? 1e12 : $bin_bottom)}] }
    }
}
if {$dest_top eq "" || $bin_bottom eq "" || $bin_bottom - $dest_top < 0.9 * $dbu} {
    utl::error FLW 181 "bank grid: no strip of 0.9 um between the destination and bin rows"
}
set pair_start [expr {($dest_top + $bin_bottom) / 2.0 / $dbu - 0.336}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset [expr {fmod($pair_start, 5.4)}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells {fakeram_256x64 fakeregfile_128x64} -halo {0.5 0 0.5 0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
