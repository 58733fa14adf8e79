source flow/setup.tcl
set design [expr {[info exists ::env(STAGE_IN)] ? $::env(STAGE_IN) : $::env(NETLIST)}]
puts "reset reach on $design"

# FUNCTIONAL MODE
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# REGISTERS
set async_register {}
foreach pin [all_registers -async_pins] {
    dict set async_register [get_full_name $pin] [get_cells -of_objects $pin]
}

# ALLOWED ENDPOINTS
set synchronizer(rst_n) u_clk_reset
set synchronizer(axil_rst_n) u_axil_reset
set forced(rst_n) {s_pix_tready m_cs_tvalid}
set forced(axil_rst_n) {s_axil_awready s_axil_wready s_axil_arready s_axil_bvalid s_axil_rvalid}

# The first stage is the register of the synchronizer whose data pin no other register of the
# synchronizer feeds.
proc first_stage_pins {instance} {
    set registers [get_cells -hierarchical -quiet -filter is_sequential $instance/*]
    set stage_clocks {}
    foreach register $registers {
        foreach pin [get_pins -of_objects $register -filter is_register_clock] {
            lappend stage_clocks [get_full_name $pin]
        }
    }
    set found {}
    foreach pin [all_registers -data_pins] {
        if {[get_cells -of_objects $pin] ni $registers} continue
        if {[dict exists $::async_register [get_full_name $pin]]} continue
        set fed 0
        foreach start [get_fanin -to $pin -startpoints_only] {
            if {[get_full_name $start] in $stage_clocks} { set fed 1 }
        }
        if {!$fed} { lappend found [get_full_name $pin] }
    }
    return $found
}

# REACH
# The walk follows the timer's arcs and stops where case analysis holds a cell's output. It does
# not cross a register's clear or set arc, so it goes on by hand from the outputs of every
# register whose asynchronous pin it reaches. The walk ignores path exceptions, which would
# otherwise hide an endpoint from report_checks even with -unconstrained.
proc reach {port} {
    set reached {}
    set cleared {}
    set starts [get_ports $port]
    while {[llength $starts]} {
        foreach pin [get_fanout -from $starts] {
            dict set reached [get_full_name $pin] $pin
        }
        set starts {}
        dict for {name pin} $reached {
            if {![dict exists $::async_register $name]} continue
            set register [dict get $::async_register $name]
            set register_name [get_full_name $register]
            if {[dict exists $cleared $register_name]} continue
            dict set cleared $register_name 1
            lappend starts {*}[get_pins -of_objects $register -filter "direction == output"]
        }
    }
    return [list $reached [dict size $cleared]]
}

# An endpoint is an output port or an input pin of a register, a macro or a clock gate.
proc endpoints {reached} {
    set found {}
    dict for {name pin} $reached {
        if {[get_property $pin is_port]} {
            if {[get_property $pin direction] eq "output"} { lappend found $name }
            continue
        }
        if {[get_property $pin direction] ne "input"} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_sequential] || [get_property $cell is_macro]
                || [get_property $cell is_clock_gate]} {
            lappend found $name
        }
    }
    return $found
}

# CHECK
set report_file $::env(STAGE_OUT).rpt
set stream [open $report_file w]
puts $stream "design $design"
set faults 0
foreach port {rst_n axil_rst_n} {
    set first [first_stage_pins $synchronizer($port)]
    lassign [reach $port] reached cleared
    set stages {}
    set outputs {}
    set others {}
    foreach endpoint [lsort [endpoints $reached]] {
        if {$endpoint in $first} {
            lappend stages $endpoint
        } elseif {$endpoint in $forced($port)} {
            lappend outputs $endpoint
        } else {
            lappend others $endpoint
        }
    }
    set async [llength [lmap endpoint $others {
        if {![dict exists $async_register $endpoint]} continue
        set endpoint
    }]]

    puts "$port: [expr {[llength $stages] + [llength $outputs] + [llength $others]}] endpoints:\
        [llength $stages] at the first stage of $synchronizer($port), [llength $outputs] of\
        [llength $forced($port)] handshake outputs, [llength $others] others ($async set or clear\
        pins), $cleared registers cleared on the way"
    puts $stream "$port"
    foreach endpoint [concat $stages $outputs $others] {
        puts $stream "  $endpoint"
    }

    if {[llength $stages] != 1} {
        puts "FAULT: $port reaches [llength $stages] first-stage data pins of $synchronizer($port)\
            (of [llength $first]), not one"
        incr faults
    }
    foreach output $forced($port) {
        if {$output ni $outputs} {
            puts "FAULT: $port does not force $output low"
            incr faults
        }
    }
    if {[llength $others]} {
        set asynchronous_first [lsort -command {apply {{a b} {
            expr {[dict exists $::async_register $b] - [dict exists $::async_register $a]}
        }}} $others]
        puts "FAULT: $port reaches [llength $others] other endpoints ([lindex $asynchronous_first 0] first)\
            besides its synchronizer's first stage and its handshake outputs:"
        foreach endpoint [lrange $asynchronous_first 0 7] {
            puts "  $endpoint"
        }
        incr faults
    }
}
close $stream

puts "endpoints by port: $report_file"
if {$faults} {
    puts "reset reach: FAIL, $faults faults"
    exit 1
}
puts "reset reach: PASS"
