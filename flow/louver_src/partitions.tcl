# Partition placement: mirrored pairs north (R0) and south (MX) of the spine

source $::env(LOUVER_FLOW_DIR)/geometry.tcl
set geometry [louver_geometry]
set block [ord::get_db_block]
set dbu [dict get $geometry dbu]

dict for {name slot} [dict get $geometry slots] {
  lassign $slot x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# Each partition must sit in its slot (place_macro may move it onto the track grid) and with
# its port edge facing the spine
set spine_y0 [dict get $geometry spine_y0]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set name [$inst getName]
  lassign [dict get $geometry slots $name] x y orientation
  set box [$inst getBBox]
  set dx [expr { double([$box xMin]) / $dbu - $x }]
  set dy [expr { double([$box yMin]) / $dbu - $y }]
  if { abs($dx) > 0.5 || abs($dy) > 0.5 || [$inst getOrient] != $orientation } {
    utl::error FLW 904 "$name at [$box xMin] [$box yMin] [$inst getOrient], planned $x $y $orientation"
  }
  set clock_y [expr { double([[[$inst findITerm core_clk] getBBox] yMin]) / $dbu }]
  set faces_spine [expr { $orientation == "R0" ? $clock_y < $y + 1.0 : $clock_y > $y + [dict get $geometry bank_h] - 1.0 }]
  if { !$faces_spine } {
    utl::error FLW 905 "$name has its clock pin on the far side of the spine"
  }
  puts [format "Partition %s at (%.3f, %.3f) %s" $name [expr { double([$box xMin]) / $dbu }] \
    [expr { double([$box yMin]) / $dbu }] $orientation]
}
