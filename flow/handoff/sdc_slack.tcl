# Worst setup and hold slack of the routed partition under one resolved SDC at one corner, and
# under the partition's own SDC beside it when DESIGN_SDC names that

foreach lef $::env(STAGE_LEFS) {
    read_lef $lef
}
foreach library $::env(CORNER_LIBS) {
    read_liberty $library
}
read_def $::env(STAGE_DEF)
read_spef -name extracted $::env(STAGE_SPEF)

# Clocks of the mode just read
proc check_propagated {side} {
    foreach clock [all_clocks] {
        if {![get_property $clock is_propagated]} {
            utl::error FLW 281 "$side SDC: [get_name $clock] is not propagated"
        }
    }
}

# Each SDC gets a mode and scene of its own on the same parasitics. The partition's own SDC is read
# first, so that its helper sees this corner alone, as in a sign-off session.
set sides {}
if {[info exists ::env(DESIGN_SDC)] && $::env(DESIGN_SDC) ne ""} {
    set_mode reference
    define_scene reference -mode reference -liberty $::env(CORNER_LIBS) -spef extracted
    set ::clock_tree_built 1
    read_sdc $::env(DESIGN_SDC)
    check_propagated reference
    lappend sides reference
}

set_mode resolved
define_scene resolved -mode resolved -liberty $::env(CORNER_LIBS) -spef extracted
read_sdc $::env(VIEW_SDC)
check_propagated resolved
lappend sides resolved

# Slack by scene
set lines {}
foreach side $sides {
    foreach {check limit} {setup max hold min} {
        set slack [sta::worst_slack -$limit -scene $side]
        if {![string is double -strict $slack]} {
            utl::error FLW 282 "$side SDC: no $check slack"
        }
        lappend lines [format "%s %s %s %s %.3f" $side $::env(SIGNOFF_MODE) $::env(SLACK_CORNER) $check $slack]
    }
    puts "== $side SDC"
    report_checks -scenes $side -path_delay max -fields {slew capacitance input_pin} -digits 3
    report_checks -scenes $side -path_delay min -fields {slew capacitance input_pin} -digits 3
}

# Figures last, so that a session cut short leaves none
set channel [open $::env(SLACK_FIGURES) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
