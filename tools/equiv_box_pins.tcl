# Takes pins off black boxes, in their declarations and in every instance
# tclsh equiv_box_pins.tcl BOXES_FILE|- "BOX ..." "PIN ..." VERILOG ...

set verilog [lassign $argv declarations boxes pins]

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.new w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.new $path
}

proc fail {message} {
    puts stderr "box pins: $message"
    exit 1
}

# Box declarations
# Each box is one module header, its port declarations one a line, and endmodule.
proc strip_declarations {path boxes pins} {
    set removed 0
    set lines {}
    set box ""
    foreach line [split [read_text $path] \n] {
        if {[regexp {^module\s+(\S+)\s*\((.*)\);$} $line -> name ports]} {
            set box [expr {$name in $boxes ? $name : ""}]
            if {$box ne ""} {
                set kept {}
                foreach port [split $ports ,] {
                    set port [string trim $port]
                    if {$port in $pins} { incr removed } else { lappend kept $port }
                }
                set line "module $name ([join $kept {, }]);"
            }
        } elseif {$box ne "" && [regexp {^\s*(input|output|inout)\s+(\[[^]]*\]\s+)?(\S+);$} $line -> - - port]} {
            if {$port in $pins} continue
        } elseif {[regexp {^endmodule} $line]} {
            set box ""
        }
        lappend lines $line
    }
    if {$removed != [llength $boxes] * [llength $pins]} {
        fail "found $removed of the [llength $pins] pins on [llength $boxes] boxes in $path"
    }
    write_text $path [join $lines \n]
}

if {$declarations ne "-"} {
    strip_declarations $declarations $boxes $pins
}

# Box instances
# An instance runs from "BOX NAME (" to ");" on one line or several. Each pin's connection goes, with
# the comma after it, and a comma left before the close goes too.
foreach path $verilog {
    set instances 0
    set dropped 0
    set lines {}
    set instance {}
    foreach line [split [read_text $path] \n] {
        if {![llength $instance]} {
            if {[regexp {^\s*(\S+)\s+\S+\s*\(} $line -> master] && $master in $boxes} {
                set instance [list $line]
            } else {
                lappend lines $line
                continue
            }
        } else {
            lappend instance $line
        }
        if {![regexp {\);\s*$} $line]} continue
        set text [join $instance \n]
        foreach pin $pins {
            incr dropped [regsub -all "\\.$pin\\(\[^()\]*\\)\\s*,?\\s*" $text {} text]
        }
        regsub {,(\s*\);\s*)$} $text {\1} text
        lappend lines $text
        set instance {}
        incr instances
    }
    if {[llength $instance] || $instances == 0 || $dropped < $instances} {
        fail "$path: $instances instances of [join $boxes {, }], $dropped connections taken off"
    }
    write_text $path [join $lines \n]
    puts "box pins: [join $pins {, }] taken off $dropped connections of $instances instances in [file tail $path]"
}
