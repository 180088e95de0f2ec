# Report of the apply loop's clocks from the partition and flat sessions, and the verdict on them

source [file join [file dirname [file normalize [info script]]] rst_table.tcl]

set failures {}
proc fail {text} {
    lappend ::failures $text
}

proc read_lines {file} {
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    return $lines
}

# Keys that each kind of line must carry
set required {
    session {scope corner contexts}
    sinks {context group pins min mean max early late}
    sram {context group pin early late}
    segment {context segment check scan_endpoints paths}
    top_sinks {pins min mean max}
    partition_clock {context pin slew sinks mean}
    boundary {context direction check paths_of paths launch_mean capture_mean hold_buffers_inside}
}
set found_keys {endpoints slack start end launch capture crpr skew nominal skew_min skew_max nominal_min nominal_max
    hold_buffers hold_buffers_all}

# Sessions
set data {}
foreach file $::env(CLOCK_SUMMARIES) {
    if {![file readable $file]} {
        fail "no summary $file"
        continue
    }
    set lines [read_lines $file]
    set head [lindex $lines 0]
    if {![string is list $head] || [llength $head] % 2 || ![dict exists $head kind]
            || [dict get $head kind] ne "session"} {
        fail "$file does not begin with its session"
        continue
    }
    set session {}
    foreach line $lines {
        if {![string is list $line] || [llength $line] % 2 || ![dict exists $line kind]
                || ![dict exists $required [dict get $line kind]]} {
            fail "unparsed line in $file: $line"
            continue
        }
        set kind [dict get $line kind]
        set keys [dict get $required $kind]
        if {[dict exists $line paths] && [dict get $line paths] eq "found"} {
            lappend keys {*}$found_keys
        }
        set complete 1
        foreach key $keys {
            if {![dict exists $line $key]} {
                set complete 0
            }
        }
        if {!$complete || ([dict exists $line paths] && [dict get $line paths] ni {found none})} {
            fail "unparsed line in $file: $line"
            continue
        }
        dict lappend session $kind $line
    }
    set name "[dict get $head scope] [dict get $head corner]"
    if {[dict exists $data $name]} {
        fail "session $name twice"
    }
    dict set data $name $session
}

set sessions {{partition slow} {partition fast} {flat slow} {flat fast}}
foreach name $sessions {
    if {![dict exists $data $name]} {
        fail "no $name session among the summaries"
    }
}

proc lines_of {session kind args} {
    set result {}
    if {![dict exists $::data $session $kind]} {
        return {}
    }
    foreach line [dict get $::data $session $kind] {
        set match 1
        foreach {key value} $args {
            if {![dict exists $line $key] || [dict get $line $key] ne $value} {
                set match 0
                break
            }
        }
        if {$match} {
            lappend result $line
        }
    }
    return $result
}

# One line of a kind and its keys, or a failure
proc one {session kind args} {
    set lines [lines_of $session $kind {*}$args]
    if {[llength $lines] != 1} {
        fail "$session has [llength $lines] $kind lines for $args, not one"
        return ""
    }
    return [lindex $lines 0]
}

proc number {value {format %.1f}} {
    if {$value eq "-" || $value eq ""} {
        return -
    }
    return [format $format $value]
}

# Contexts, groups, SRAM pins and segments must agree between the sessions.
set partitions {}
set groups {}
set segment_names {}
set sram_pins {}
if {![llength $failures]} {
    set partitions [dict get [lindex [dict get $data {flat slow} session] 0] contexts]
    if {[llength $partitions] != $::env(EXPECTED_PARTITIONS)} {
        fail "the flat run holds [llength $partitions] partitions, not $::env(EXPECTED_PARTITIONS)"
    }
    set reference {partition slow}
    set groups {}
    foreach line [lines_of $reference sinks] {
        if {[dict get $line group] ni $groups} {
            lappend groups [dict get $line group]
        }
    }
    set segment_names {}
    foreach line [lines_of $reference segment] {
        if {[dict get $line segment] ni $segment_names} {
            lappend segment_names [dict get $line segment]
        }
    }
    set sram_pins [lsort [lmap line [lines_of $reference sram] {dict get $line pin}]]
    if {![llength $groups] || ![llength $segment_names] || ![llength $sram_pins]} {
        fail "the partition session has no register groups, SRAM pins or segments"
    }
    foreach session $sessions {
        set contexts [expr {[lindex $session 0] eq "flat" ? $partitions : "alone"}]
        if {[lindex $session 0] eq "flat" && [dict get [lindex [dict get $data $session session] 0] contexts] ne $partitions} {
            fail "$session holds other partitions than the flat slow session"
        }
        foreach context $contexts {
            foreach group $groups {
                one $session sinks context $context group $group
            }
            set pins [lsort [lmap line [lines_of $session sram context $context] {dict get $line pin}]]
            if {$pins ne $sram_pins} {
                fail "$session $context has other SRAM clock pins than the partition alone"
            }
            foreach segment $segment_names {
                foreach check {setup hold} {
                    set line [one $session segment context $context segment $segment check $check]
                    if {$line ne "" && [dict get $line paths] eq "none"} {
                        fail "$session $context has no $check path in segment $segment"
                    }
                }
            }
        }
        if {[lindex $session 0] eq "flat"} {
            one $session top_sinks
            foreach partition $partitions {
                one $session partition_clock context $partition
                foreach direction {into out across} {
                    foreach check {setup hold} {
                        foreach paths {functional scan} {
                            set line [one $session boundary context $partition direction $direction check $check \
                                paths_of $paths]
                            if {$line ne "" && $direction ne "across" && $paths eq "functional"
                                    && [dict get $line paths] eq "none"} {
                                fail "$session has no functional $check path $direction $partition"
                            }
                        }
                    }
                }
            }
        }
    }
}

# Partition places in the top
set places {}
if {![file readable $::env(PARTITION_PLACES)]} {
    fail "no partition places $::env(PARTITION_PLACES)"
} else {
    foreach line [read_lines $::env(PARTITION_PLACES)] {
        if {![string is list $line] || [llength $line] % 2 || ![dict exists $line partition] || ![dict exists $line x]
                || ![dict exists $line y] || ![dict exists $line orient]} {
            fail "unparsed line in $::env(PARTITION_PLACES): $line"
            continue
        }
        dict set places [dict get $line partition] $line
    }
    foreach partition $partitions {
        if {![dict exists $places $partition]} {
            fail "no place for $partition in $::env(PARTITION_PLACES)"
        }
    }
}

# Negative slack at the corner that judges each check
proc judge {session line what} {
    if {[dict get $line paths] ne "found"} {
        return
    }
    set check [dict get $line check]
    set corner [lindex $session 1]
    if {(($check eq "setup" && $corner eq "slow") || ($check eq "hold" && $corner eq "fast"))
            && [dict get $line slack] < 0.0} {
        fail [format "negative %s slack %.1f ps at the %s corner: %s" $check [dict get $line slack] $corner $what]
    }
}
if {![llength $failures]} {
    foreach session $sessions {
        foreach line [lines_of $session segment] {
            judge $session $line "[dict get $line context] [dict get $line segment]"
        }
        foreach line [lines_of $session boundary] {
            judge $session $line "[dict get $line context] [dict get $line direction] [dict get $line paths_of]"
        }
    }
}

if {[llength $failures]} {
    foreach text $failures {
        puts "FAIL  $text"
    }
    puts "clock analysis: [llength $failures] failures"
    exit 1
}

# Columns and rows of the partitions, from their places
set columns [lsort -real -unique [lmap partition $partitions {dict get $places $partition x}]]
set order {}
foreach partition $partitions {
    set place [dict get $places $partition]
    set column [lsearch -exact $columns [dict get $place x]]
    set others [lmap other $partitions {
        expr {$other ne $partition && [dict get $places $other x] == [dict get $place x] ? $other : [continue]}
    }]
    set row [expr {[llength $others] == 1 && [dict get $place y] < [dict get $places [lindex $others 0] y] ? "south" : "north"}]
    lappend order [list $partition $column $row [dict get $place y]]
}
set order [lsort -index 1 -integer [lsort -index 2 $order]]

# Report
set text {}
lappend text ".. Generated by make clock-analysis (flow/flat/clock_analysis.tcl, flow/flat/clock_analysis_table.tcl) from $::env(FLAT_RUN)" ""
lappend text "Apply loop clocks" "=================" ""
lappend text [paragraph "The apply loop and the bin read that feeds it are timed in the routed partition alone, with its\
    own constraints, and in each of the eight instances of the flat run of both levels, with each level's\
    extracted parasitics and the top's constraints, at the slow and the fast corner. Both checks are taken at\
    both corners. The partition alone counts its clock from its own port, through the port's driving cell, and\
    the flat run from the core_clk pin of the top. All figures are in ps."] ""
lappend text [paragraph "A sink's arrival is the midpoint of its early and late arrivals. A path's launch and capture\
    are its arrivals as timed, late and early for setup and early and late for hold. Skew is capture less launch\
    with the common path's pessimism (CRPR) given back, so a positive skew helps setup and costs hold. It holds\
    the derates on the clock paths that the two registers don't share. Nominal skew is the difference of the two\
    midpoints and leaves the derates out. Paths into a scan input are left out of the loop, since they belong to\
    the chains. The arrival at every clock pin of the loop, flops included, is listed in the session files\
    clocks_SCOPE_CORNER.sinks beside the flat run. The SRAMs have typical timing views only, which the\
    constraints derate by 10% at every corner, so the slack of a path into or out of an SRAM is an\
    estimate."] ""

# Clock arrivals
set title "SRAM clock pins"
lappend text $title [string repeat - [string length $title]] ""
lappend text [paragraph "Each SRAM clock pin sits behind a clock buffer of its own. Arrivals are the midpoints, the\
    partition alone and then each instance of the flat run."] ""
foreach corner {slow fast} {
    set rows {}
    foreach pin $sram_pins {
        set row [list $pin]
        foreach {session context} [concat [list "partition $corner" alone] \
                [concat {*}[lmap partition $partitions {list "flat $corner" $partition}]]] {
            set line [lindex [lines_of $session sram context $context pin $pin] 0]
            lappend row [number [expr {([dict get $line early] + [dict get $line late]) / 2.0}]]
        }
        lappend rows $row
    }
    lappend text "At the $corner corner:" ""
    lappend text [rst_table [concat {{SRAM clock pin} Alone} $partitions] $rows] ""
}

set title "Register groups"
lappend text $title [string repeat - [string length $title]] ""
lappend text [paragraph "Each group holds the registers of one pipeline stage, found by their RTL names, or the SRAMs\
    of one kind, found by their master. The flat columns span the eight instances."] ""
foreach corner {slow fast} {
    set rows {}
    foreach group $groups {
        set alone [lindex [lines_of "partition $corner" sinks context alone group $group] 0]
        set flat [lmap partition $partitions {lindex [lines_of "flat $corner" sinks context $partition group $group] 0}]
        lappend rows [list $group [dict get $alone pins] [number [dict get $alone min]] [number [dict get $alone mean]] \
            [number [dict get $alone max]] [number [tcl::mathfunc::min {*}[lmap line $flat {dict get $line min}]]] \
            [number [expr {[tcl::mathop::+ {*}[lmap line $flat {dict get $line mean}]] / [llength $flat]}]] \
            [number [tcl::mathfunc::max {*}[lmap line $flat {dict get $line max}]]]]
    }
    lappend text "At the $corner corner:" ""
    lappend text [rst_table {Group Pins {Alone min} {Alone mean} {Alone max} {Flat min} {Flat mean} {Flat max}} $rows] ""
}

# Loop paths
set title "Loop paths"
lappend text $title [string repeat - [string length $title]] ""
lappend text [paragraph "Each segment runs from the registers or SRAMs of one stage to those of the next, and each of\
    its endpoints is timed by its worst path. Slack is the segment's worst, skew that of its worst path, and\
    the ranges span the worst paths of all its endpoints. Flat figures are over the eight instances. Hold buffers\
    counts the repair's hold buffers on the worst paths of all endpoints in the partition alone."] ""
foreach corner {slow fast} {
    set rows {}
    foreach segment $segment_names {
        foreach check {setup hold} {
            set alone [lindex [lines_of "partition $corner" segment context alone segment $segment check $check] 0]
            set flat [lmap partition $partitions {
                lindex [lines_of "flat $corner" segment context $partition segment $segment check $check] 0
            }]
            set worst [lindex [lsort -real -index 1 [lmap line $flat {list $line [dict get $line slack]}]] 0 0]
            lappend rows [list $segment $check [dict get $alone endpoints] [number [dict get $alone slack]] \
                [number [dict get $worst slack]] [dict get $worst context] [number [dict get $alone skew] %+.1f] \
                "[number [dict get $alone skew_min] %+.1f] to [number [dict get $alone skew_max] %+.1f]" \
                "[number [dict get $alone nominal_min] %+.1f] to [number [dict get $alone nominal_max] %+.1f]" \
                "[number [tcl::mathfunc::min {*}[lmap line $flat {dict get $line skew_min}]] %+.1f] to\
                [number [tcl::mathfunc::max {*}[lmap line $flat {dict get $line skew_max}]] %+.1f]" \
                [dict get $alone hold_buffers_all]]
        }
    }
    lappend text "At the $corner corner:" ""
    lappend text [rst_table {Segment Check Endpoints {Slack alone} {Slack flat} {Worst instance} {Skew} {Skew range}
        {Nominal range} {Flat skew range} {Hold buffers}} $rows] ""
}

set title "Worst loop paths of the partition alone"
lappend text $title [string repeat - [string length $title]] ""
lappend text [paragraph "Setup at the slow corner and hold at the fast one. The flat session reports give the same for\
    each instance."] ""
set rows {}
foreach {corner check} {slow setup fast hold} {
    foreach segment $segment_names {
        set line [lindex [lines_of "partition $corner" segment context alone segment $segment check $check] 0]
        lappend rows [list $segment $check [number [dict get $line slack]] [dict get $line start] [dict get $line end] \
            [number [dict get $line launch]] [number [dict get $line capture]] [number [dict get $line crpr]] \
            [number [dict get $line skew] %+.1f] [number [dict get $line nominal] %+.1f]]
    }
}
lappend text [rst_table {Segment Check Slack Startpoint Endpoint Launch Capture CRPR Skew Nominal} $rows] ""

# Boundaries
set title "Partition boundaries"
lappend text $title [string repeat - [string length $title]] ""
set crossings [lmap line [concat [lines_of {flat slow} boundary direction across] [lines_of {flat fast} boundary direction across]] {
    expr {[dict get $line paths] eq "found" ? $line : [continue]}
}]
lappend text [paragraph "Partitions are listed by column, west to east, with the y of each lower edge in um, since the\
    notch moves one partition of the east column off its row. Pin is the arrival at the partition's clock pin\
    and Pin slew its slew, both taken at the inputs just inside it, and Sinks the mean arrival over its\
    registers and SRAM clock pins. Into\
    covers the paths from the top's registers and ports to the partition, and Out those from the partition\
    back, each by its worst slack and the range of nominal skew over its endpoints. Hold buffers counts the\
    repair's hold buffers on the worst hold paths, and how many of them lie inside the partition. Only\
    functional paths are counted, and the worst scan path across each boundary is given below the tables."] ""
if {![llength $crossings]} {
    lappend text [paragraph "No path runs from one partition to another, in either check at either corner."] ""
} else {
    lappend text "Paths from one partition to another:" ""
    lappend text [rst_table {Instance Check Paths Slack Startpoint Endpoint Skew} [lmap line $crossings {
        list [dict get $line context] [dict get $line check] [dict get $line paths_of] [number [dict get $line slack]] \
            [dict get $line start] [dict get $line end] [number [dict get $line skew] %+.1f]
    }]] ""
}
foreach corner {slow fast} {
    set session "flat $corner"
    set top [one $session top_sinks]
    set rows {}
    foreach entry $order {
        lassign $entry partition column row y
        set clock [one $session partition_clock context $partition]
        set row [list $partition $column $row [number $y %.2f] [number [dict get $clock pin]] [number [dict get $clock slew]] \
            [number [dict get $clock mean]]]
        foreach direction {into out} {
            set lines [lmap check {setup hold} {
                one $session boundary context $partition direction $direction check $check paths_of functional
            }]
            lassign $lines setup hold
            lappend row [number [dict get $setup slack]] [number [dict get $hold slack]]
            lappend row "[number [tcl::mathfunc::min {*}[lmap line $lines {dict get $line nominal_min}]] %+.1f] to\
                [number [tcl::mathfunc::max {*}[lmap line $lines {dict get $line nominal_max}]] %+.1f]"
            lappend row "[dict get $hold hold_buffers_all] ([dict get $hold hold_buffers_inside] inside)"
        }
        lappend rows $row
    }
    lappend text [format "At the %s corner, with the top's %d core_clk registers at %.1f mean (%.1f to %.1f):" \
        $corner [dict get $top pins] [dict get $top mean] [dict get $top min] [dict get $top max]] ""
    lappend text [rst_table {Partition Column Row y Pin {Pin slew} Sinks {Into setup} {Into hold} {Into skew} {Into hold buffers}
        {Out setup} {Out hold} {Out skew} {Out hold buffers}} $rows] ""
}
set rows {}
foreach corner {slow fast} {
    foreach direction {into out} {
        set lines [lmap partition $partitions {
            one "flat $corner" boundary context $partition direction $direction check hold paths_of scan
        }]
        set lines [lmap line $lines {expr {[dict get $line paths] eq "found" ? $line : [continue]}}]
        if {![llength $lines]} {
            lappend rows [list $corner $direction "no path" - - - -]
            continue
        }
        set worst [lindex [lsort -real -index 1 [lmap line $lines {list $line [dict get $line slack]}]] 0 0]
        lappend rows [list $corner $direction [number [dict get $worst slack]] [dict get $worst context] \
            [dict get $worst start] [dict get $worst end] [number [dict get $worst skew] %+.1f]]
    }
}
lappend text "Worst scan path across a partition boundary, hold:" ""
lappend text [rst_table {Corner Direction Slack Instance Startpoint Endpoint Skew} $rows]

set channel [open $::env(CLOCK_TABLE) w]
puts $channel [join $text \n]
close $channel
puts "clock analysis: every session, segment and boundary present, no negative slack"
