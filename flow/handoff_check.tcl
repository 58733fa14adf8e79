source scripts/handoff_procs.tcl
set views $::env(HANDOFF)
set faults {}
set notes {}

proc note {text} {
    puts $text
    lappend ::notes $text
}

# ABSTRACT
read_lef $::env(TECH_LEF)
read_lef -library $views/wve.lef
set master [[ord::get_db] findMaster wve]
set lef_pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]

set def_pins {}
set stream [open $::env(PORTS_DEF)]
while {[gets $stream line] >= 0} {
    if {[string match "END PINS*" $line]} break
    if {[regexp {^\s*- (\S+) \+ NET } $line -> name]} {
        lappend def_pins $name
    }
}
close $stream
set def_pins [lsort $def_pins]

note "abstract: [llength $lef_pins] pins, DEF: [llength $def_pins] ports"
if {$lef_pins ne $def_pins} {
    foreach name $def_pins {
        if {$name ni $lef_pins} { lappend faults "port $name of the DEF is not a pin of the abstract" }
    }
    foreach name $lef_pins {
        if {$name ni $def_pins} { lappend faults "pin $name of the abstract is not a port of the DEF" }
    }
}

set closed [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
note "obstructions: $closed"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {$layer ni $closed} { lappend faults "the abstract leaves $layer open" }
}
foreach supply {VDD VSS} {
    set layers {}
    foreach mpin [[$master findMTerm $supply] getMPins] {
        foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
    }
    note "$supply: [lsort -unique $layers]"
    if {"TopMetal1" ni $layers} { lappend faults "$supply has no TopMetal1 pin" }
}

# TIMING VIEWS
# Both models are read into one harness, so that a clock-to-output arc can be compared across
# the corners. A fast view that is no faster than the slow one was written with both corners
# loaded. The kit's cells are read as well, for the delivered netlist below.
define_corners slow fast
foreach corner {slow fast} {
    set upper [string toupper $corner]
    read_liberty -corner $corner $::env(CELL_LIB_$upper)
    read_liberty -corner $corner $views/wve_$corner.lib
}

set harness $::env(HANDOFF_WORK)/wve_harness.v
write_harness $views/wve.v $harness
read_verilog $harness
link_design wve_harness

create_clock -name clk -period 8.9787 [get_ports clk]
set_output_delay 0 -clock clk [get_ports m_cs_tvalid]

foreach corner {slow fast} {
    with_output_to_variable report {
        report_checks -to [get_ports m_cs_tvalid] -scenes $corner -path_delay max -digits 4
    }
    if {![regexp {\s(-?[0-9.]+)\s+-?[0-9.]+ [\^v] u_block/m_cs_tvalid \(wve\)} $report -> arc($corner)]} {
        lappend faults "the $corner view has no arc from clk to m_cs_tvalid"
        set arc($corner) ""
    }
}
note "clk to m_cs_tvalid: slow $arc(slow) ns, fast $arc(fast) ns"
if {$arc(slow) ne "" && $arc(fast) ne "" && $arc(fast) >= $arc(slow)} {
    lappend faults "the fast view's clk to m_cs_tvalid is not below the slow view's: corners mixed"
}

# HAND-OFF CONSTRAINTS
# Each mode has one file for each corner, and each must read on its own, with standard commands
# and plain numbers. It is read with the delivered netlist, so that every port has the paths it
# has on the layout, and its port times must equal those of the committed constraints on the
# final layout at the same corner within 1e-5 ns, ten times the last digit written. Each reading
# starts from a fresh link, which drops the constraints before. The abstract's technology is
# loaded, so the netlist links against the cells' and the SRAM's LEF as well.
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
foreach corner {slow fast} {
    read_liberty -corner $corner $::env(SRAM_LIB_[string toupper $corner])
}
read_verilog $views/wve.v
set standard {current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis
    set_disable_timing set_timing_derate set_driving_cell set_input_transition set_load
    set_max_transition set_max_capacitance set_max_fanout set_units}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs
    all_clocks list}
set foreign {/opt/signoff sdc.tcl at_mean_arrival mean_clock_arrival clock_arrival -reference_pin}
set tolerance 1e-5

foreach mode {func shift} {
    foreach corner {slow fast} {
        set name [expr {$corner eq "slow" ? "wve_$mode.sdc" : "wve_${mode}_$corner.sdc"}]
        set path $views/$name
        set table($mode,$corner) {}
        set stream [open $path]
        set text [read $stream]
        close $stream
        set errors [llength $faults]
        if {![string match "# wve, $mode mode, $corner corner *" $text]} {
            lappend faults "$name: the first line does not name $mode mode and the $corner corner"
        }
        foreach word $foreign {
            if {[string first $word $text] >= 0} {
                lappend faults "$name names $word"
            }
        }
        regsub -all {\\\n} $text { } joined
        set commands 0
        foreach line [split $joined \n] {
            if {[regexp {^\s*(#|$)} $line]} continue
            incr commands
            set command [lindex [split [string trim $line]] 0]
            if {$command ni $standard} {
                lappend faults "$name: '$command' is no standard constraint: $line"
            }
            regsub -all {\{[^\}]*\}} $line {} bare
            foreach {match nested} [regexp -all -inline {\[\s*(\S+)} $bare] {
                if {$nested ni $queries} {
                    lappend faults "$name: '$nested' is no standard query: $line"
                }
            }
            if {[string first "\$" $bare] >= 0 || [string first "expr" $bare] >= 0} {
                lappend faults "$name: a variable or expression where a number belongs: $line"
            }
        }

        link_design wve
        if {[catch { read_sdc $path } message]} {
            lappend faults "$name does not read: $message"
            continue
        }
        foreach command {at_mean_arrival mean_clock_arrival} {
            if {[llength [info commands $command]]} {
                lappend faults "reading $name defined $command"
            }
        }

        set sta_crpr_enabled 0
        set times {}
        foreach line [port_times arrival [data_inputs] $corner] {
            dict set times [list [lindex $line 0] input [lindex $line 1]] [lrange $line 2 end]
        }
        foreach line [port_times required [port_names [all_outputs]] $corner] {
            dict set times [list [lindex $line 0] output [lindex $line 1]] [lrange $line 2 end]
        }

        set committed {}
        set stream [open $::env(HANDOFF_WORK)/wve_${mode}_${corner}_ports.txt]
        while {[gets $stream line] >= 0} {
            dict set committed [lrange $line 0 2] [lrange $line 3 end]
        }
        close $stream
        set table($mode,$corner) $committed

        set worst 0.0
        dict for {key values} $committed {
            if {![dict exists $times $key]} {
                lappend faults "$name: no [lindex $key 1] delay on [lindex $key 0] against [lindex $key 2]"
                continue
            }
            foreach label {"min rise" "max rise" "min fall" "max fall"} value $values other [dict get $times $key] {
                if {$value eq "---" || $other eq "---"} {
                    set equal [expr {$value eq $other}]
                } else {
                    set worst [expr {max($worst, abs($value - $other))}]
                    set equal [expr {abs($value - $other) <= $tolerance}]
                }
                if {!$equal} {
                    set measure [expr {[lindex $key 1] eq "input" ? "arrival" : "required time"}]
                    lappend faults "$name: $measure at [lindex $key 0] ($label) $other ns, with the committed constraints at the $corner corner $value ns"
                }
            }
        }
        dict for {key values} $times {
            if {![dict exists $committed $key]} {
                lappend faults "$name: [lindex $key 1] delay on [lindex $key 0] against [lindex $key 2] that the committed constraints lack"
            }
        }
        if {![dict size $committed]} {
            lappend faults "no committed port times for $mode at the $corner corner"
        }
        note [format "%s: %d commands, %d port delays against the committed ones at the %s corner, largest difference %.1e ns, %s" \
            $name $commands [dict size $committed] $corner $worst [expr {[llength $faults] > $errors ? "FAIL" : "pass"}]]
    }

    # The clock tree is faster at the fast corner, so an input that counts from a register's
    # clock arrival must arrive earlier there. Equal tables mean that both were resolved at
    # one corner.
    if {![dict size $table($mode,slow)] || ![dict size $table($mode,fast)]} continue
    set earlier 0
    dict for {key values} $table($mode,slow) {
        if {[lindex $key 1] ne "input" || ![dict exists $table($mode,fast) $key]} continue
        foreach slow $values fast [dict get $table($mode,fast) $key] {
            if {$slow eq "---" || $fast eq "---"} continue
            if {$fast > $slow + $tolerance} {
                lappend faults "$mode: input [lindex $key 0] arrives later at the fast corner ($fast ns) than at the slow one ($slow ns)"
            } elseif {$fast < $slow - $tolerance} {
                incr earlier
            }
        }
    }
    note "$mode: $earlier input arrival times earlier at the fast corner than at the slow one"
    if {!$earlier} {
        lappend faults "$mode: no input arrives earlier at the fast corner, so both tables hold one corner"
    }
}

# RESULT
foreach fault $faults {
    note "FAULT: $fault"
}
note "hand-off views: [expr {[llength $faults] ? "FAIL" : "PASS"}]"
set stream [open $::env(CHECK_REPORT) w]
puts $stream [join $notes \n]
close $stream
if {[llength $faults]} {
    exit 1
}
