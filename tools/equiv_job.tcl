# eqcheck job file for one level, written into the working folder
# tclsh equiv_job.tcl JOB_FILE, with the settings in EQUIV_* variables of the environment

set job [lindex $argv 0]

proc quoted {words} {
    set items {}
    foreach word $words {
        lappend items '$word'
    }
    return "\[[join $items {, }]\]"
}

# Held inputs and resets are given as NAME=VALUE.
proc assignments {pairs} {
    set items {}
    foreach pair $pairs {
        lassign [split $pair =] name value
        lappend items "$name: $value"
    }
    return "{[join $items {, }]}"
}

set top $::env(EQUIV_TOP)
set clocks $::env(EQUIV_CLOCKS)
set resets $::env(EQUIV_RESETS)

set lines {}
lappend lines "input_paths:"
lappend lines {  - ['in/ref.v', 'in/ref.v.boxes']}
lappend lines {  - ['in/net.v', 'in/ref.v.boxes']}
lappend lines "verilog_design1_top: '$top'"
lappend lines "verilog_design2_top: '$top'"
lappend lines "liberty_files: [quoted $::env(EQUIV_LIBS)]"

# Claim
lappend lines "mode: replace"
lappend lines "coarse_cells: true"
lappend lines "clock: [quoted $clocks]"
if {[llength $clocks] > 1} {
    lappend lines "control_rule: off"
}
lappend lines "constants: [assignments $::env(EQUIV_HELD)]"
if {[llength $resets]} {
    lappend lines "reset: [assignments $resets]"
    lappend lines "reset_cycles: $::env(EQUIV_RESET_CYCLES)"
}

# Settings of this level
foreach pair $::env(EQUIV_OPTIONS) {
    lassign [split $pair =] key value
    lappend lines "$key: $value"
}

# Search
lappend lines {hints: ['in/stages']}
lappend lines "threads: $::env(EQUIV_THREADS)"
lappend lines "budget_wall_s: $::env(EQUIV_BUDGET)"
lappend lines "report_json: 'report.json'"
lappend lines "log_file: 'detail.log'"

set channel [open $job w]
puts $channel [join $lines \n]
close $channel
