# Die and core outline: a rectangle less the northeast notch

source $::env(LOUVER_FLOW_DIR)/geometry.tcl
set geometry [louver_geometry]

set core_space $::env(LOUVER_CORE_SPACE)
dict with geometry {
  set core [list $core_space $core_space \
    [expr { $die_w - $core_space }] $core_space \
    [expr { $die_w - $core_space }] [expr { $notch_y - $core_space }] \
    [expr { $notch_x - $core_space }] [expr { $notch_y - $core_space }] \
    [expr { $notch_x - $core_space }] [expr { $die_h - $core_space }] \
    $core_space [expr { $die_h - $core_space }]]
  puts [format "Outline: partition %.3f x %.3f, die %.3f x %.3f (%.0f um2 less the notch), notch %.3f x %.3f" \
    $bank_w $bank_h $die_w $die_h [expr { $die_w * $die_h - ($die_w - $notch_x) * ($die_h - $notch_y) }] \
    [expr { $die_w - $notch_x }] [expr { $die_h - $notch_y }]]
  puts [format "Outline: spine cells %.0f um2 over %.0f um2 of spine" $cell_area \
    [expr { $row_w * ($spine_y1 - $spine_y0) }]]
  puts [format "Outline: spine %.3f tall from %.3f to %.3f, east segment %.3f tall" \
    [expr { $spine_y1 - $spine_y0 }] $spine_y0 $spine_y1 [expr { $east_y1 - $spine_y0 }]]
}

set ::env(DIE_AREA) [louver_outline $geometry]
set ::env(CORE_AREA) $core
