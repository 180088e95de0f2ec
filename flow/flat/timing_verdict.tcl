# Verdict on the flat sessions' summaries: every mode and corner present, every line read, no negative slack

set failed 0
set rows {}
proc fail {text} {
    global failed rows
    incr failed
    lappend rows "FAIL   $text"
}

foreach file $::env(FLAT_SUMMARIES) {
    if {![file readable $file]} {
        fail "no summary $file"
        continue
    }
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel

    set judged 0
    set crossings 0
    foreach line $lines {
        if {[regexp {^(\w+) (slow|fast) (setup|hold) wns (-?[\d.]+) tns (-?[\d.]+) (judged|shown)$} $line \
                -> mode corner check wns tns role]} {
            set row [format "%-5s  %-5s  %-5s  %9.2f  %10.2f" $mode $corner $check $wns $tns]
            if {$role eq "shown"} {
                lappend rows "shown  $row"
            } elseif {$wns >= 0.0 && $tns >= 0.0} {
                incr judged
                lappend rows "pass   $row"
            } else {
                incr judged
                fail $row
            }
        } elseif {[regexp {^(\w+) (slow|fast) boundary (top to \S+|\S+ to top|top through \S+) (setup|hold) (-?[\d.]+) \S+ -> \S+$} \
                $line -> mode corner class check slack]} {
            incr crossings
            if {$check eq ($corner eq "slow" ? "setup" : "hold") && $slack < 0.0} {
                fail $line
            }
        } elseif {[regexp {^(\w+) (slow|fast) boundary top through \S+ (setup|hold) none$} $line]} {
            incr crossings
        } else {
            fail "unparsed line in $file: $line"
        }
    }
    # Three classes of each of the eight partitions, at setup and hold
    if {$judged != 1 || $crossings != 48} {
        fail "$file holds $judged judged checks and $crossings boundary lines, not 1 and 48"
    }
}

set channel [open $::env(FLAT_VERDICT) w]
puts $channel "Result Mode   Corner Check   WNS (ps)    TNS (ps)"
puts $channel [join $rows \n]
close $channel
puts "Result Mode   Corner Check   WNS (ps)    TNS (ps)"
puts [join $rows \n]
if {$failed} {
    puts "flat timing: $failed failures"
    exit 1
}
puts "flat timing: every mode and corner met"
