# Slack into the SRAM pins of a saved stage at one corner: the worst setup and hold slack into each
# SRAM input pin name over all SRAMs, and into the enable pin of each SRAM clock gate, with the SRAM
# clock pins' arrivals beside them

foreach library $::env(CORNER_LIBS) {
    read_liberty $library
}
read_db $::env(STAGE_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
proc parasitics {} {
    if {[info exists ::env(STAGE_EXTRACT)] && $::env(STAGE_EXTRACT)} {
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
        write_spef $::env(STAGE_DB).[pid].spef
        read_spef $::env(STAGE_DB).[pid].spef
        file delete $::env(STAGE_DB).[pid].spef
    } else {
        estimate_parasitics -placement
    }
}
set ::clock_tree_built 1
parasitics
read_sdc $::env(DESIGN_SDC)
parasitics

proc worst {pins kind} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
        if {$slack eq "" || $slack eq "INF"} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "sram pin slack: no timed $kind path into [llength $pins] pins"
    }
    return $worst
}

# SRAM input pins by name, the bus bits together
set names {}
foreach macro [get_cells -hierarchical -filter "is_memory == 1"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            continue
        }
        regsub {\[\d+\]$} [get_property $pin lib_pin_name] {} name
        dict lappend names [get_property [get_property $macro liberty_cell] name]/$name $pin
    }
}
if {[dict size $names] == 0} {
    error "sram pin slack: no SRAM input pins"
}
dict for {name pins} $names {
    puts [format "sram pin %-30s %3d pins, setup %7.1f ps, hold %6.1f ps" $name [llength $pins] \
        [worst $pins setup] [worst $pins hold]]
}

# Clock gates in front of SRAM clock pins, by the pin they drive
set gates {}
foreach macro [get_cells -hierarchical -filter "is_memory == 1"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {![sta::is_clock $pin]} {
            continue
        }
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            if {[string match ICG* [get_property [get_property $cell liberty_cell] name]]} {
                dict lappend gates [get_property $pin lib_pin_name] [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
            }
        }
    }
}
dict for {name pins} $gates {
    puts [format "sram gate enable for %-6s %3d gates, setup %7.1f ps, hold %6.1f ps" $name [llength $pins] \
        [worst $pins setup] [worst $pins hold]]
}
puts "sram gates [tcl::mathop::+ 0 {*}[lmap {name pins} $gates {llength $pins}]]"
