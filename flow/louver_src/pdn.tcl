# Power grid: M8/M9 mesh under the bumps, M7 down to the spine's straps and the partitions' M6 pins

source $::env(LOUVER_FLOW_DIR)/geometry.tcl
set geometry [louver_geometry]
set block [ord::get_db_block]
set dbu [dict get $geometry dbu]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps stand on a 50 um array, VDD and VSS alternating as on a checkerboard. Every fifth
# M8 and M9 pair is centred on a bump row or column, VDD strap below or west of the centre.
set bump_pitch $::env(LOUVER_BUMP_PITCH)
set bump_origin [expr { $bump_pitch / 2.0 }]
set mesh_width 1.6
set mesh_spacing 3.2
set mesh_pitch [expr { $bump_pitch / 5.0 }]
set core [$block getCoreArea]
set core_x [expr { double([$core xMin]) / $dbu }]
set core_y [expr { double([$core yMin]) / $dbu }]
set mesh_lead [expr { $mesh_width + $mesh_spacing / 2.0 }]
set offset_x [expr { fmod($bump_origin - $mesh_lead - $core_x, $mesh_pitch) }]
set offset_y [expr { fmod($bump_origin - $mesh_lead - $core_y, $mesh_pitch) }]

# spine and the mesh over everything
define_pdn_grid -name top -voltage_domains {CORE}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.0 -offset 1.0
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

# bump list for the IR-drop sources: layer, x and y on the strap of the bump's net
dict with geometry {
  for { set column 0 } { $bump_origin + $column * $bump_pitch < $die_w } { incr column } {
    for { set row 0 } { $bump_origin + $row * $bump_pitch < $die_h } { incr row } {
      set x [expr { $bump_origin + $column * $bump_pitch }]
      set y [expr { $bump_origin + $row * $bump_pitch }]
      if { $x > $notch_x && $y > $notch_y } { continue }
      set net [expr { ($column + $row) % 2 == 0 ? "VDD" : "VSS" }]
      set strap_x [expr { $net == "VDD" ? $x - $mesh_lead + $mesh_width / 2.0 : $x + $mesh_lead - $mesh_width / 2.0 }]
      puts [format "Bump %s M9 %.3f %.3f" $net $strap_x $y]
    }
  }
}
