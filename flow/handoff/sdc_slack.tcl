# Worst setup and hold slack of the routed partition under one resolved SDC, at one corner

foreach library $::env(CORNER_LIBS) {
    read_liberty $library
}
read_db $::env(STAGE_DB)
read_spef $::env(STAGE_SPEF)

# Constraints as the hand-off gives them
read_sdc $::env(VIEW_SDC)
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        utl::error FLW 281 "resolved SDC: [get_name $clock] is not propagated"
    }
}

set lines {}
foreach {check side} {setup max hold min} {
    set slack [worst_slack -$side]
    if {![string is double -strict $slack]} {
        utl::error FLW 282 "resolved SDC: no $check slack"
    }
    lappend lines [format "%s %s %s %.3f" $::env(SIGNOFF_MODE) $::env(SLACK_CORNER) $check $slack]
}
report_checks -path_delay max -fields {slew capacitance input_pin} -digits 3
report_checks -path_delay min -fields {slew capacitance input_pin} -digits 3

# Figures last, so that a session cut short leaves none
set channel [open $::env(SLACK_FIGURES) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
