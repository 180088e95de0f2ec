# Clock tree path of a partition timing view

# Delay from a view's clock pin to its sinks (min_clock_tree_path or max_clock_tree_path) at an input
# slew, in the view's time unit; 0 where the view carries none, as one written before the bank's tree.
proc view_latency {file pin kind slew} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    set arc [string first "timing_type : $kind;" $text $start]
    if {$start < 0 || $arc < 0 || ![regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text \
            -> template values]} {
        return 0.0
    }
    set table [string first "lu_table_template($template)" $text]
    if {$table < 0 || ![regexp -start $table {index_1\("([^"]*)"\)} $text -> slews]} {
        return 0.0
    }
    set slews [split $slews ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
    lassign [lrange $slews [expr {$i - 1}] $i] low high
    lassign [lrange $values [expr {$i - 1}] $i] below above
    return [expr {$below + ($above - $below) * ($slew - $low) / ($high - $low)}]
}

proc sta_pin {name} {
    return [get_pins [string map {[ \\[ ] \\]} $name]]
}
