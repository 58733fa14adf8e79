set_thread_count $::env(THREADS)
source scripts/handoff_procs.tcl

# FINAL LAYOUT AT ONE CORNER
# Only the corner being resolved is loaded. With a second one in the session, a generated
# clock's latency can mix the two.
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
    error "CORNER must be slow or fast, not '$corner'"
}
set upper [string toupper $corner]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(CELL_LIB_$upper)
read_liberty $::env(SRAM_LIB_$upper)
read_db $::env(STAGE_IN)
read_spef [file rootname $::env(STAGE_IN)].spef

# COMMITTED CONSTRAINTS
# The parasitics are read first, as at sign-off, so that each port budget counts from the
# extracted clock arrival of its reference register.
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set written $::env(STAGE_OUT)_written.sdc
write_sdc -digits 6 $written

set stream [open $written]
set text [read $stream]
close $stream
regsub -all {\\\n\s*} $text { } text

# PLAIN PORT DELAYS
# A delay against a reference pin becomes a delay against the clock port. An input arrives that
# much later, and an output is captured that much later, so its delay shrinks by the capture
# arrival: the early one for setup, the late one for hold.
proc reference_arrival {pin} {
    with_output_to_variable report { report_arrival -digits 6 [get_pins $pin] }
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $report -> early late]} {
        error "no rising clock arrival at the reference pin $pin"
    }
    return [list $early $late]
}

set lines {}
set shift {}
set references 0
foreach line [split $text \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
            $line -> command value before pin after]} {
        lappend lines $line
        continue
    }
    incr references
    lassign [reference_arrival $pin] early late
    set sides {}
    foreach side {min max} {
        if {[regexp -- "-$side\\M" "$before $after"]} {
            lappend sides $side
        }
    }
    set flag ""
    if {![llength $sides]} {
        set sides {min max}
    }
    foreach side $sides {
        if {[llength $sides] == 2} {
            set flag "-$side "
        }
        if {$command eq "set_input_delay"} {
            set plain [expr {$value + ($side eq "max" ? $late : $early)}]
        } else {
            set plain [expr {$value - ($side eq "max" ? $early : $late)}]
            foreach port [regexp -all -inline {get_ports \{[^\}]+\}} $after] {
                dict set shift [lindex $port 1] $side [expr {$value - $plain}]
            }
        }
        lappend lines [format "%s %.6f %s%s%s" $command $plain $before $flag $after]
    }
}

# PATH BOUNDS TO OUTPUTS
# A maximum delay that ignores clock latency takes the output delay off as it stands, so its
# bound moves with the plain delay and the path keeps the same time. Other bounds to a moved
# output have no rule here and stop the run.
set resolved {}
foreach line $lines {
    if {[string match "*-reference_pin*" $line]} {
        error "a reference pin is left: $line"
    }
    if {[regexp {^set_(max|min)_delay .*-to (.*) (-?[0-9.]+)$} $line -> side targets bound]} {
        set moves [lsort -unique [lmap port [regexp -all -inline {get_ports \{[^\}]+\}} $targets] {
            set name [lindex $port 1]
            expr {[dict exists $shift $name max] ? [dict get $shift $name max] : 0.0}
        }]]
        if {[llength $moves] > 1 || ([llength $moves] && [lindex $moves 0] != 0.0)} {
            if {$side ne "max" || [llength $moves] > 1 || ![string match "*-ignore_clock_latency*" $line]} {
                error "no rule for this bound to outputs with resolved delays: $line"
            }
            set line "[string range $line 0 end-[string length $bound]][format %.6f [expr {$bound - [lindex $moves 0]}]]"
        }
    }
    lappend resolved $line
}

set library [file rootname [file tail $::env(CELL_LIB_$upper)]]
set stream [open $::env(HANDOFF_SDC) w]
puts $stream "# wve, $::env(MODE) mode, $corner corner ($library)."
puts $stream "# Port delays are resolved to plain numbers with this corner's clock arrivals on the final layout."
puts $stream [join $resolved \n]
close $stream
puts "$corner corner: $references delays against a reference pin resolved, [dict size $shift] output ports moved"

# COMMITTED PORT TIMES
# Common path pessimism removal is left out, since it depends on the launching register and a
# plain output delay has no capture path to share.
set sta_crpr_enabled 0
write_lines $::env(PORT_TIMES) [concat \
    [lmap line [port_times arrival [data_inputs]] { linsert $line 1 input }] \
    [lmap line [port_times required [port_names [all_outputs]]] { linsert $line 1 output }]]
