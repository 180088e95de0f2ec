# Top-level outline, partition slots and spine, derived from the partition abstract

proc louver_geometry { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
  if { $site == "NULL" } {
    foreach lib [[ord::get_db] getLibs] {
      set site [$lib findSite $::env(PLACE_SITE)]
      if { $site != "NULL" } { break }
    }
  }
  set site_w [expr { double([$site getWidth]) / $dbu }]
  set row_h [expr { double([$site getHeight]) / $dbu }]

  # partition abstract and the spine's own cell area
  set banks {}
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getName] == $::env(LOUVER_BANK_MASTER) } {
      lappend banks $inst
      set bank_master $master
    } elseif { ![$master isBlock] } {
      set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    }
  }
  if { [llength $banks] != 8 } {
    utl::error FLW 901 "expected 8 instances of $::env(LOUVER_BANK_MASTER), found [llength $banks]"
  }

  # Banks 4 to 7 sit in generate blocks, so an instance is known by the index at the end of its name
  set instance_of {}
  foreach inst $banks {
    if { ![regexp {u_bank([0-7])$} [$inst getName] -> index] } {
      utl::error FLW 906 "partition [$inst getName] has no bank index in its name"
    }
    dict set instance_of $index [$inst getName]
  }
  set bank_w [expr { double([$bank_master getWidth]) / $dbu }]
  set bank_h [expr { double([$bank_master getHeight]) / $dbu }]

  set channel $::env(LOUVER_CHANNEL)
  set edge $::env(LOUVER_EDGE)
  set east_min $::env(LOUVER_EAST_SPINE_MIN)

  # Spine height: the notch drops the northeast partition by a quarter of the die height, so
  # the east segment is 0.75 H - 2 bank_h - 2 edge. The logic term only wins for a far larger top.
  set height_notch [expr { ($east_min + 2.0 * $edge + 2.0 * $bank_h) / 0.75 }]
  set row_w [expr { 4.0 * $bank_w + 3.0 * $channel }]
  set spine_logic [expr { $cell_area / $::env(LOUVER_SPINE_UTILIZATION) / $row_w }]
  set height_logic [expr { 2.0 * $bank_h + 2.0 * $edge + $spine_logic }]
  set die_h [expr { max($height_notch, $height_logic) }]
  set die_h [expr { ceil($die_h / $row_h) * $row_h }]

  # Width from the 1.3:1 aspect ratio unless the partition row needs more, and the northeast
  # notch a fifth of the width by a quarter of the height. Snapping the notch and the northeast
  # partition to rows can cost the east segment a row, so the height grows until it fits.
  while { 1 } {
    set die_w [expr { max($::env(LOUVER_ASPECT) * $die_h, $row_w + 2.0 * $edge) }]
    set die_w [expr { ceil($die_w / $site_w) * $site_w }]
    set notch_x [expr { $die_w - round($die_w / 5.0 / $site_w) * $site_w }]
    set notch_y [expr { $die_h - round($die_h / 4.0 / $row_h) * $row_h }]
    set northeast_y [expr { floor(($notch_y - $edge - $bank_h) / $row_h) * $row_h }]
    if { $northeast_y - ($edge + $bank_h) >= $east_min } { break }
    set die_h [expr { $die_h + $row_h }]
  }

  # Partition slots: columns on a pitch of one partition and one channel, centred
  set pitch [expr { $bank_w + $channel }]
  set x0 [expr { round(($die_w - $row_w) / 2.0 / $site_w) * $site_w }]
  set north_y [expr { $die_h - $edge - $bank_h }]
  set south_y $edge

  # Stage-3 switch j of the butterfly drives banks 2j and 2j+1, so each pair shares a column
  set columns {{0 1} {2 3} {4 5} {6 7}}
  set slots {}
  for { set column 0 } { $column < 4 } { incr column } {
    lassign [lindex $columns $column] north_bank south_bank
    set x [expr { $x0 + $column * $pitch }]
    set y [expr { $column == 3 ? $northeast_y : $north_y }]
    dict set slots [dict get $instance_of $north_bank] [list $x $y R0]
    dict set slots [dict get $instance_of $south_bank] [list $x $south_y MX]
  }

  set spine_y0 [expr { $south_y + $bank_h }]
  set spine_y1 $north_y
  set east_y1 $northeast_y
  set middle_x0 [expr { $x0 + 2.0 * $bank_w + $channel }]
  set middle_x1 [expr { $middle_x0 + $channel }]

  return [dict create \
    dbu $dbu site_w $site_w row_h $row_h \
    bank_w $bank_w bank_h $bank_h cell_area $cell_area \
    die_w $die_w die_h $die_h notch_x $notch_x notch_y $notch_y \
    height_notch $height_notch height_logic $height_logic \
    x0 $x0 pitch $pitch row_w $row_w channel $channel edge $edge \
    slots $slots spine_y0 $spine_y0 spine_y1 $spine_y1 east_x0 [expr { $x0 + 3 * $pitch }] east_y1 $east_y1 \
    middle_x0 $middle_x0 middle_x1 $middle_x1]
}

proc louver_outline { geometry } {
  dict with geometry {
    return [list 0 0 $die_w 0 $die_w $notch_y $notch_x $notch_y $notch_x $die_h 0 $die_h]
  }
}
