# Power grid: M8/M9 mesh under the bumps, M7 down to the spine's straps and the partitions' M6 pins

source $::env(LOUVER_FLOW_DIR)/geometry.tcl
set geometry [louver_geometry]
set block [ord::get_db_block]
set dbu [dict get $geometry dbu]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh under the bumps
# The eight partitions draw about 0.8 W through M7 to their M6 pins, so the thin top metals carry
# most of the drop. M8 and M9 straps are 2.0 um wide, the most that the width rule allows, with
# 1.0 um between the VSS and VDD strap of a pair and 1.25 um between pairs, eight pairs to a bump
# pitch. Each pair is centred on its bump column or row, VSS west or south of the centre.
set bump_pitch $::env(LOUVER_BUMP_PITCH)
set bump_origin [expr { $bump_pitch / 2.0 }]
set mesh_width 2.0
set mesh_spacing 1.0
set mesh_pitch [expr { $bump_pitch / 8.0 }]
set core [$block getCoreArea]
set core_x [expr { double([$core xMin]) / $dbu }]
set core_y [expr { double([$core yMin]) / $dbu }]
set mesh_lead [expr { ($mesh_width + $mesh_spacing) / 2.0 }]
set offset_x [expr { fmod($bump_origin - $mesh_lead - $core_x, $mesh_pitch) }]
set offset_y [expr { fmod($bump_origin - $mesh_lead - $core_y, $mesh_pitch) }]

# spine and the mesh over everything
define_pdn_grid -name top -voltage_domains {CORE}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
# M7 at a 5 um pitch, so that the partitions' current reaches the mesh over short runs of their M6 pins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.0 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $offset_y
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $offset_x

# The M6-M7 and M8-M9 arrays need a wider cut pitch than pdngen's, or the via spacing rules fail.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins join the M7 straps that cross them
define_pdn_grid -macro -name partitions -cells $::env(LOUVER_BANK_MASTER) -grid_over_boundary \
  -halo {1.0 1.0 1.0 1.0} -voltage_domains {CORE}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
