# Top-level outline, partition slots and spine
# The outline and the spine's band are frozen, and the partitions take their size from the abstract.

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

  # Partitions and the spine's own cell area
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
  lassign $::env(LOUVER_DIE_SIZE) die_w die_h
  lassign $::env(LOUVER_NOTCH_SIZE) notch_w notch_h
  lassign $::env(LOUVER_SPINE_BAND) spine_y0 spine_y1
  set east_y1 $::env(LOUVER_EAST_SPINE_TOP)
  set notch_x [expr { $die_w - $notch_w }]
  set notch_y [expr { $die_h - $notch_h }]

  # Partition slots: columns on a pitch of one partition and one channel, centred, with every port
  # edge on the spine's band
  set row_w [expr { 4.0 * $bank_w + 3.0 * $channel }]
  set pitch [expr { $bank_w + $channel }]
  set x0 [expr { round(($die_w - $row_w) / 2.0 / $site_w) * $site_w }]
  set north_y $spine_y1
  set south_y [expr { $spine_y0 - $bank_h }]
  set northeast_y $east_y1
  if { $x0 < $edge || $north_y + $bank_h > $die_h - $edge || $south_y < $edge
       || $northeast_y + $bank_h > $notch_y - $edge || $x0 + 3 * $pitch + $bank_w > $die_w - $edge } {
    utl::error FLW 902 [format "a %.3f x %.3f partition does not fit the frozen outline" $bank_w $bank_h]
  }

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

  set middle_x0 [expr { $x0 + 2.0 * $bank_w + $channel }]
  set middle_x1 [expr { $middle_x0 + $channel }]

  return [dict create \
    dbu $dbu site_w $site_w row_h $row_h \
    bank_w $bank_w bank_h $bank_h cell_area $cell_area \
    die_w $die_w die_h $die_h notch_x $notch_x notch_y $notch_y \
    x0 $x0 pitch $pitch row_w $row_w channel $channel edge $edge \
    slots $slots spine_y0 $spine_y0 spine_y1 $spine_y1 east_x0 [expr { $x0 + 3 * $pitch }] east_y1 $east_y1 \
    middle_x0 $middle_x0 middle_x1 $middle_x1]
}

proc louver_outline { geometry } {
  dict with geometry {
    return [list 0 0 $die_w 0 $die_w $notch_y $notch_x $notch_y $notch_x $die_h 0 $die_h]
  }
}
