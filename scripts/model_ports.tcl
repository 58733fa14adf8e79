set_thread_count $::env(THREADS)
source scripts/handoff_procs.tcl
set views $::env(HANDOFF)
set corner $::env(CORNER)
set upper [string toupper $corner]

# DESIGN
# The flat view is the delivered netlist with its parasitics, the model view the corner's
# timing model in a harness with the same ports.
read_liberty $::env(CELL_LIB_$upper)
read_liberty $::env(SRAM_LIB_$upper)
if {$::env(VIEW) eq "flat"} {
    read_verilog $views/wve.v
    link_design wve
    read_spef $views/wve.spef
} else {
    read_liberty $views/wve_$corner.lib
    set harness $::env(STAGE_OUT)_harness.v
    write_harness $views/wve.v $harness
    read_verilog $harness
    link_design wve_harness
}

# CONSTRAINTS
# The hand-off constraints without port delays and driving cells, as the model was written.
# Each input of the compared groups then arrives at the clock edge, and each output is
# captured at it.
set stream [open $views/wve_func.sdc]
set text [read $stream]
close $stream
set kept {}
set port_clock {}
foreach line [split $text \n] {
    if {[regexp {^(set_input_delay|set_output_delay) .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} \
            $line -> command clock port]} {
        dict set port_clock $port $clock
        continue
    }
    if {[string match "set_driving_cell *" $line]} continue
    lappend kept $line
}
set stripped $::env(STAGE_OUT).sdc
set stream [open $stripped w]
puts $stream [join $kept \n]
close $stream
read_sdc $stripped

set patterns {s_pix_* m_cs_* s_axil_*}
set inputs {}
set outputs {}
dict for {port clock} $port_clock {
    set compared 0
    foreach pattern $patterns {
        if {[string match $pattern $port]} {
            set compared 1
        }
    }
    if {!$compared} continue
    if {[get_property [get_ports $port] direction] eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
        lappend inputs $port
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
        lappend outputs $port
    }
}

# PORT TIMING
# Setup and hold count from the clock edge at the clock port, without the clock uncertainty,
# as the model's checks do. A port without a timed path gets '---'.
foreach line $kept {
    if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> side value clock]} {
        set uncertainty($clock,$side) $value
    }
}
set lines {}
foreach port [lsort $inputs] {
    set clock [dict get $port_clock $port]
    set period [get_property [get_clocks $clock] period]
    foreach side {setup hold} path_delay {max min} {
        set paths [find_timing_paths -from [get_ports $port] -path_delay $path_delay]
        if {![llength $paths]} {
            lappend lines [list $port $side ---]
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        set margin [expr {$side eq "setup" ? $period - $uncertainty($clock,setup) - $slack
                                           : -$slack - $uncertainty($clock,hold)}]
        lappend lines [list $port $side [format %.6f $margin]]
    }
}
foreach line [port_times arrival $outputs] {
    lassign $line port clock rise_early rise_late fall_early fall_late
    if {$clock ne [dict get $port_clock $port]} continue
    set late [lsearch -all -inline -not -exact [list $rise_late $fall_late] ---]
    set early [lsearch -all -inline -not -exact [list $rise_early $fall_early] ---]
    lappend lines [list $port max [expr {[llength $late] ? [tcl::mathfunc::max {*}$late] : "---"}]]
    lappend lines [list $port min [expr {[llength $early] ? [tcl::mathfunc::min {*}$early] : "---"}]]
}
foreach port [lsort $outputs] {
    if {![llength [lsearch -all -index 0 -exact $lines $port]]} {
        lappend lines [list $port max ---] [list $port min ---]
    }
}
write_lines $::env(PORT_TIMES) $lines
puts "$corner $::env(VIEW): [llength $inputs] inputs, [llength $outputs] outputs"
