# Top pins: ingress on the spine's west end, load and drain on the east segment's face,
# AHB-Lite, clocks, resets and scan at the head of the middle channel

source $::env(LOUVER_FLOW_DIR)/geometry.tcl
set geometry [louver_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_length $::env(LOUVER_PIN_LENGTH)
set clearance $::env(LOUVER_PIN_CLEARANCE)

proc bus_bits { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Spread pins evenly between two coordinates along one edge, cycling through the layers, each
# snapped to its layer's track. Two pins of one layer on one track are an error.
proc place_edge_pins { pins side layers low high } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set die_w [expr { double([$die xMax]) / $dbu }]
  set die_h [expr { double([$die yMax]) / $dbu }]
  set pin_length $::env(LOUVER_PIN_LENGTH)
  set count [llength $pins]
  set step [expr { ($high - $low) / $count }]
  set used {}
  for { set i 0 } { $i < $count } { incr i } {
    set layer [lindex $layers [expr { $i % [llength $layers] }]]
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if { $side == "north" } {
      lassign [$grid getGridPatternX 0] origin tracks track_step
    } else {
      lassign [$grid getGridPatternY 0] origin tracks track_step
    }
    set want [expr { round(($low + ($i + 0.5) * $step) * $dbu) }]
    set track [expr { $origin + round(double($want - $origin) / $track_step) * $track_step }]
    if { [dict exists $used $layer $track] } {
      utl::error FLW 902 "pins [dict get $used $layer $track] and [lindex $pins $i] share a $layer track"
    }
    dict set used $layer $track [lindex $pins $i]
    set width [expr { double([[$tech findLayer $layer] getWidth]) / $dbu }]
    set position [expr { double($track) / $dbu }]
    switch $side {
      west { set location [list [expr { $pin_length / 2.0 }] $position]; set size [list $pin_length $width] }
      east { set location [list [expr { $die_w - $pin_length / 2.0 }] $position]; set size [list $pin_length $width] }
      north { set location [list $position [expr { $die_h - $pin_length / 2.0 }]]; set size [list $width $pin_length] }
    }
    place_pin -pin_name [lindex $pins $i] -layer $layer -location $location -pin_size $size
  }
}

# Ingress, port 0 at the north end
set ingress {}
for { set port 0 } { $port < 8 } { incr port } {
  lappend ingress "ig_valid\[$port\]" "ig_eos\[$port\]"
  for { set bit 63 } { $bit >= 0 } { incr bit -1 } {
    lappend ingress "ig_data\[[expr { 64 * $port + $bit }]\]"
  }
  lappend ingress "ig_credit\[$port\]"
}
place_edge_pins [lreverse $ingress] west {M4 M6} \
  [expr { [dict get $geometry spine_y0] + $clearance }] [expr { [dict get $geometry spine_y1] - $clearance }]

# Load and drain, lane 0 at the south end, each load bit beside its drain bit
set load_drain {ld_in_valid ld_in_ready}
for { set bit 0 } { $bit < 256 } { incr bit } {
  lappend load_drain "ld_in_data\[$bit\]" "ld_out_data\[$bit\]"
}
lappend load_drain ld_out_valid ld_out_ready
place_edge_pins $load_drain east {M4 M6} \
  [expr { [dict get $geometry spine_y0] + $clearance }] [expr { [dict get $geometry east_y1] - $clearance }]

# North group, with core_clk on M7 at the middle of the channel where the clock trunk starts
set west_group [concat [bus_bits scan_in 33] scan_en ahb_hsel ahb_htrans\[0\] ahb_htrans\[1\] ahb_hwrite \
  [bus_bits ahb_hsize 3] [bus_bits ahb_hburst 3] [bus_bits ahb_hprot 4] ahb_hmastlock ahb_hready \
  [bus_bits ahb_haddr 32] fabric_clk fabric_rst_n]
set east_group [concat core_rst_n [bus_bits ahb_hwdata 32] [bus_bits ahb_hrdata 32] ahb_hreadyout ahb_hresp \
  [bus_bits scan_out 33]]
set middle [expr { ([dict get $geometry middle_x0] + [dict get $geometry middle_x1]) / 2.0 }]
place_edge_pins $west_group north {M5 M7} \
  [expr { [dict get $geometry middle_x0] + $clearance }] [expr { $middle - $clearance }]
place_edge_pins $east_group north {M5 M7} \
  [expr { $middle + $clearance }] [expr { [dict get $geometry middle_x1] - $clearance }]
set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M7]]
lassign [$grid getGridPatternX 0] origin tracks track_step
set clock_x [expr { double($origin + round(($middle * $dbu - $origin) / $track_step) * $track_step) / $dbu }]
place_pin -pin_name core_clk -layer M7 -location [list $clock_x [expr { [dict get $geometry die_h] - $pin_length / 2.0 }]] \
  -pin_size [list [expr { double([[[[ord::get_db] getTech] findLayer M7] getWidth]) / $dbu }] $pin_length]

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 903 "ports without a place: $unplaced"
}
