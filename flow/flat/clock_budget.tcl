# Clock budget table from the flat run's clock arrivals at the slow and fast corners

set corners {slow fast}

# The partition's clock latency budget, from its constraints
proc read_lines {file} {
    if {![file readable $file]} {
        error "clock budget: no file $file"
    }
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    return $lines
}

foreach line [read_lines $::env(BANK_SDC)] {
    if {[regexp {^set clock_latency_budget_(slow|fast) +([\d.]+)$} $line -> corner figure]} {
        if {[info exists budget($corner)]} {
            error "clock budget: two $corner budgets in $::env(BANK_SDC)"
        }
        set budget($corner) $figure
    }
}
foreach corner $corners {
    if {![info exists budget($corner)]} {
        error "clock budget: no $corner clock latency budget in $::env(BANK_SDC)"
    }
}

# Limits in ps
set inside_tolerance 15.0
set plan_pin 300.0
set pin_spread_limit $::env(PIN_SPREAD_LIMIT)
set top_offset_limit 60.0
set latest_limit 650.0
set partition_skew_limit 60.0
set total_skew_limit 120.0

# Arrivals from the flat run, each the midpoint of its early and late arrivals
set spread_pattern {min (-?[\d.]+) mean (-?[\d.]+) max (-?[\d.]+) skew ([\d.]+)}
foreach corner $corners {
    set partitions($corner) {}
    foreach line [read_lines [dict get $::env(FLAT_CLOCKS) $corner]] {
        if {[regexp "^partition (\\S+) pin $spread_pattern sinks (\\d+) $spread_pattern\$" $line -> name \
                pin_min pin_mean pin_max pin_skew count least mean most skew]} {
            lappend partitions($corner) $name
            set pin($corner,$name) [list $pin_min $pin_mean $pin_max]
            set sinks($corner,$name) [list $count $least $mean $most $skew]
        } elseif {[regexp "^(top|partitions|all) sinks (\\d+) $spread_pattern\$" $line -> group count least mean \
                most skew]} {
            set sinks($corner,$group) [list $count $least $mean $most $skew]
        } else {
            error "clock budget: unparsed line at the $corner corner: $line"
        }
    }
    if {[llength $partitions($corner)] != 8} {
        error "clock budget: [llength $partitions($corner)] partitions at the $corner corner, not eight"
    }
    foreach group {top partitions all} {
        if {![info exists sinks($corner,$group)]} {
            error "clock budget: no $group line at the $corner corner"
        }
    }
}

# The bank's own routed mean over its flops and SRAM clock pins
foreach corner $corners {
    set total 0
    set sum 0.0
    foreach line [read_lines [dict get $::env(BANK_CLOCK_REPORTS) $corner]] {
        if {[regexp {^insertion (flops|srams) +(\d+) sinks, .* mean (-?[\d.]+) ps$} $line -> kind count mean]} {
            set seen($corner,$kind) 1
            incr total $count
            set sum [expr {$sum + $count * $mean}]
        }
    }
    if {![info exists seen($corner,flops)] || ![info exists seen($corner,srams)]} {
        error "clock budget: the bank's $corner clock report has no flop or SRAM insertion line"
    }
    set routed($corner) [expr {$sum / $total}]
}

# Checks
set results {}
proc judge {name limit corner figure pass} {
    global results
    lappend results [list $name $limit $corner $figure [expr {$pass ? "pass" : "FAIL"}]]
}

foreach corner $corners {
    set pin_means [lmap name $partitions($corner) {lindex $pin($corner,$name) 1}]
    set spread [expr {[tcl::mathfunc::max {*}$pin_means] - [tcl::mathfunc::min {*}$pin_means]}]
    judge "Partition clock pins, spread" "$pin_spread_limit ps" $corner [format %.1f $spread] \
        [expr {$spread <= $pin_spread_limit}]
    set pin_latest [tcl::mathfunc::max {*}[lmap name $partitions($corner) {lindex $pin($corner,$name) 2}]]
    judge "Partition clock pins, latest" "$plan_pin ps" $corner [format %.1f $pin_latest] \
        [expr {$pin_latest <= $plan_pin}]

    foreach name $partitions($corner) {
        set pin_mean [lindex $pin($corner,$name) 1]
        lassign $sinks($corner,$name) count least mean most skew
        set inside($corner,$name) [lmap figure [list $least $mean $most] {expr {$figure - $pin_mean}}]
        set inside_mean [lindex $inside($corner,$name) 1]
        set off_routed($corner,$name) [expr {$inside_mean - $routed($corner)}]
        set off_budget($corner,$name) [expr {$inside_mean - $budget($corner)}]
        judge "$name inside, mean against [format %.1f $budget($corner)] ps" "$inside_tolerance ps" $corner \
            [format %+.1f $off_budget($corner,$name)] [expr {abs($off_budget($corner,$name)) <= $inside_tolerance}]
        judge "$name skew" "$partition_skew_limit ps" $corner [format %.1f $skew] \
            [expr {$skew <= $partition_skew_limit}]
    }

    set offset [expr {[lindex $sinks($corner,top) 2] - [lindex $sinks($corner,partitions) 2]}]
    judge "Top flops against partition sinks, means" "$top_offset_limit ps" $corner [format %+.1f $offset] \
        [expr {abs($offset) <= $top_offset_limit}]
    set latest [lindex $sinks($corner,all) 3]
    judge "Latest sink" "$latest_limit ps" $corner [format %.1f $latest] [expr {$latest <= $latest_limit}]
    set total_skew [lindex $sinks($corner,all) 4]
    judge "Skew over both levels" "$total_skew_limit ps" $corner [format %.1f $total_skew] \
        [expr {$total_skew <= $total_skew_limit}]
}

# Table
proc table {header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set format [join [lmap width $widths {string cat %- $width s}] "  "]
    set lines [list $rule [string trimright [format $format {*}$header]] $rule]
    foreach row $rows {
        lappend lines [string trimright [format $format {*}$row]]
    }
    lappend lines $rule
    return [join $lines \n]
}

set text {}
lappend text ".. Generated by make clock-budget (flow/flat/clock_budget.tcl) from $::env(FLAT_RUN)" ""
lappend text "Clock budget" "============" ""
lappend text [join [list \
    "Arrivals are taken in the flat run of both levels with each level's extracted parasitics, one corner" \
    "a session, with the 5% derates of the top's constraints. Each figure is in ps from the core_clk pin." \
    "Every arrival in these tables is the midpoint of a sink's early and late arrivals, so the least," \
    "mean and greatest arrival of a group and its skew, the greatest less the least, are all taken over" \
    "those midpoints and leave the derates out. A partition's clock pin is timed at the clock buffer input" \
    "just inside it, so the top's wire up to the pin counts to the top. Inside latency is sink arrival" \
    "less pin arrival. The bank's own routed mean comes from its final clock report, whose port carries" \
    "the constraints' driving cell (BUFx4), so it holds that cell's delay, and the flat run holds none."] \n] ""

foreach corner $corners {
    set title "Partitions at the $corner corner, midpoint arrivals in ps"
    lappend text $title [string repeat - [string length $title]] ""
    set rows {}
    foreach name $partitions($corner) {
        lassign $sinks($corner,$name) count least mean most skew
        lassign $inside($corner,$name) inside_least inside_mean inside_most
        lappend rows [list $name [format %.1f [lindex $pin($corner,$name) 1]] $count \
            [format %.1f $least] [format %.1f $mean] [format %.1f $most] \
            [format %.1f $inside_least] [format %.1f $inside_mean] [format %.1f $inside_most] \
            [format %+.1f $off_budget($corner,$name)] [format %+.1f $off_routed($corner,$name)] [format %.1f $skew]]
    }
    lappend text [table [list Instance Pin Sinks "Sink min" "Sink mean" "Sink max" "Inside min" \
        "Inside mean" "Inside max" [format "Off %.1f" $budget($corner)] [format "Off %.1f" $routed($corner)] Skew] \
        $rows] ""
    lassign $sinks($corner,top) count least mean most skew
    lappend text [format "The top's own %d flops arrive from %.1f to %.1f ps (mean %.1f ps, skew %.1f ps)." \
        $count $least $most $mean $skew] ""
}

set title "Targets"
lappend text $title [string repeat - [string length $title]] ""
lappend text [join [list \
    "The partition latency budget judged here is the one in the partition's constraints," \
    [format "%.1f ps at the slow corner and %.1f ps at the fast one," $budget(slow) $budget(fast)] \
    "and each instance's mean inside latency must lie within 15 ps of it."] \n] ""
set rows {}
foreach result $results {
    lappend rows $result
}
lappend text [table {Target Limit Corner Figure Result} $rows]

set channel [open $::env(BUDGET_TABLE) w]
puts $channel [join $text \n]
close $channel

# Verdict
set failed 0
foreach result $results {
    lassign $result name limit corner figure verdict
    puts [format "%-4s  %-5s %-52s %9s  (limit %s)" $verdict $corner $name $figure $limit]
    if {$verdict ne "pass"} {
        incr failed
    }
}
if {$failed} {
    puts "clock budget: $failed of [llength $results] targets missed"
    exit 1
}
puts "clock budget: all [llength $results] targets met"
