# Rows in the spine only, the notch kept free, taps

source $::env(LOUVER_FLOW_DIR)/geometry.tcl
set geometry [louver_geometry]
set block [ord::get_db_block]
set dbu [dict get $geometry dbu]
set tech [[ord::get_db] getTech]

# notch: no cells and no wires on any layer
dict with geometry {
  set notch [list [expr { round($notch_x * $dbu) }] [expr { round($notch_y * $dbu) }] \
    [expr { round($die_w * $dbu) }] [expr { round($die_h * $dbu) }]]
}
odb::dbBlockage_create $block {*}$notch
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" } {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# Channels, the edge strips and the pocket west of the notch carry wires only. Rows outside
# the spine's band go, and cutting around the partitions then leaves only slivers there,
# which tapcell drops because a row too short for a tap cell would leave its cells untapped.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set band_low [expr { round(([dict get $geometry spine_y0] + $halo_y) * $dbu) }]
set band_high [expr { round(([dict get $geometry spine_y1] - $halo_y) * $dbu) }]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < $band_low || [$box yMax] > $band_high } {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "Rows: removed $removed outside the spine, [llength [$block getRows]] left"

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y \
  -row_min_width $::env(LOUVER_ROW_MIN_WIDTH)
