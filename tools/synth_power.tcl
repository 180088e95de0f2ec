# Synthesis for power: the released script, with clock gates chosen from the workload's activity

# The workload's dump of the bank's ports drives the choice of gates and sizes, and power gets the
# weight of -goal power on top of the released effort.
rename synthesize synthesize_released
proc synthesize {args} {
    read_activity -scope $::env(SYNTH_ACTIVITY_SCOPE) -clock $::env(SYNTH_ACTIVITY_CLOCK) $::env(SYNTH_ACTIVITY)
    set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)
    synthesize_released -goal power {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
