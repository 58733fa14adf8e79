# PORT TIMES
# One line a port and clock: PORT CLOCK RISE_EARLY RISE_LATE FALL_EARLY FALL_LATE, against the
# rising edge of the clock. The timer prints '---' for a time it does not have.
proc port_times {kind names {scene ""}} {
    set options [list -digits 6]
    if {$scene ne ""} {
        lappend options -scene $scene
    }
    set pattern {\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)}
    set lines {}
    foreach name [lsort $names] {
        with_output_to_variable text { report_$kind {*}$options [get_ports $name] }
        foreach {match clock rise_early rise_late fall_early fall_late} [regexp -all -inline $pattern $text] {
            lappend lines [list $name $clock $rise_early $rise_late $fall_early $fall_late]
        }
    }
    return $lines
}

proc port_names {ports} {
    lmap port $ports { get_full_name $port }
}

# Inputs other than the clock ports.
proc data_inputs {} {
    set sources {}
    foreach clock [all_clocks] {
        lappend sources {*}[port_names [get_property $clock sources]]
    }
    set names {}
    foreach name [port_names [all_inputs]] {
        if {$name ni $sources} {
            lappend names $name
        }
    }
    return $names
}

proc write_lines {path lines} {
    set stream [open $path w]
    foreach line $lines {
        puts $stream [join $line " "]
    }
    close $stream
}

# HARNESS
# A top module named wve_harness around one block, with the ports of the delivered netlist.
proc write_harness {netlist path} {
    set ports {}
    set stream [open $netlist]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\])?\s*(\S+);} $line -> direction range name]} {
            lappend ports [list $direction $range $name]
        } elseif {[regexp {^\s*wire\M} $line]} {
            break
        }
    }
    close $stream
    if {![llength $ports]} {
        error "no port declarations in $netlist"
    }
    set names [lmap port $ports { lindex $port 2 }]
    set stream [open $path w]
    puts $stream "module wve_harness ([join $names {, }]);"
    foreach port $ports {
        puts $stream "  [join [lindex $port 0] { }] [lindex $port 1] [lindex $port 2];"
    }
    puts $stream "  wve u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
    puts $stream "endmodule"
    close $stream
}
