# Result of one eqcheck run from its exit status and report.json
# tclsh equiv_result.tcl LEVEL WORK_FOLDER [difference]
# Only exit 0 with the verdict EQUIVALENT passes. With "difference" the run is a test on a spoiled
# netlist, and only exit 1, a difference found, passes.

package require json

lassign $argv level work expected
set status [string trim [read [open $work/exit_status]]]

proc line {label value} {
    puts [format "%-24s %s" $label $value]
}

line "level" $level
line "exit" $status
if {![file exists $work/report.json]} {
    line "result" "FAIL (no report)"
    exit 1
}
set report [json::json2dict [read [open $work/report.json]]]
set comparison [dict get $report comparison]
set points [dict get [lindex [dict get $report designs] 1] compare_points]

line "verdict" [dict get $report verdict]
line "wall" "[format %.0f [dict get $report resources wall_s]] s of [dict get $report budgets wall_s] s"
line "points compared" "[dict get $comparison compare_points_compared] of [dict get $comparison compare_points_comparable]"
line "points open" [dict get $points open]
line "points broken" [dict get $points broken]
line "points one-sided" [dict get $points one_sided]
line "differences" [dict get $comparison differences_found]
foreach difference [lrange [dict get $comparison differences] 0 4] {
    line "  difference" [string range $difference 0 100]
}
if {[dict get $report why] ne ""} {
    line "why" [dict get $report why]
}
line "claim" [dict get $report claim]

if {$expected eq "difference"} {
    set passed [expr {$status == 1 && [dict get $report verdict] eq "NOT-EQUIVALENT"}]
} else {
    set passed [expr {$status == 0 && [dict get $report verdict] eq "EQUIVALENT"}]
}
line "result" [expr {$passed ? "pass" : "FAIL"}]
exit [expr {!$passed}]
