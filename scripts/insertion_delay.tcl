# LIBRARIES
# One corner a session, so that every arrival below is that corner's own.
set corner $::env(CORNER)
foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)] {
    read_lef $lef
}
set upper [string toupper $corner]
read_liberty $::env(CELL_LIB_$upper)
read_liberty $::env(SRAM_LIB_$upper)

# DESIGN
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)

# WIRES
if {$::env(LAYOUT_SPEF) ne ""} {
    source [file join [file dirname [info script]] read_flat_spef.tcl]
    read_flat_spef $::env(LAYOUT_SPEF) $::env(PARASITICS_WORK)
} else {
    set_wire_rc -signal -layers {Metal2 Metal3 Metal4}
    set_wire_rc -clock -layers {Metal4 Metal5}
    estimate_parasitics -placement
}

# LATENCY
foreach clock [all_clocks] {
    puts "CLOCK [get_name $clock]"
    report_clock_latency -clocks [get_name $clock] -digits 3
}

# SINKS
# Rising-edge arrival at every register and SRAM clock pin of each clock, the latest at the late
# derate and the earliest at the early derate. The SRAM clock pins (A_CLK and A_BIST_CLK) are added
# by name as well, in case the timer does not count a memory among the registers.
set srams [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks {}
    foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
        dict set sinks [get_full_name $pin] $pin
    }
    foreach sram $srams {
        foreach pin [get_pins -of_objects $sram -filter "lib_pin_name =~ A*_CLK"] {
            if {$name in [lmap sram_clock [get_property $pin clocks] {get_name $sram_clock}]} {
                dict set sinks [get_full_name $pin] $pin
            }
        }
    }
    set latest ""
    set earliest ""
    set unclocked 0
    dict for {pin_name pin} $sinks {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]
                || abs($late) > 1e3 || abs($early) > 1e3} {
            incr unclocked
            continue
        }
        if {$latest eq "" || $late > $latest} {
            set latest $late
            set latest_pin $pin_name
        }
        if {$earliest eq "" || $early < $earliest} {
            set earliest $early
            set earliest_pin $pin_name
        }
    }
    if {$latest eq ""} {
        puts "SINKS $name 0 $unclocked"
    } else {
        puts [format "SINKS %s %d %d %.6f %.6f %s %s" $name [dict size $sinks] $unclocked $latest $earliest \
            $latest_pin $earliest_pin]
    }
}

# SRAM CLOCK OFFSET
# Each SRAM clock against the clock arrivals at the registers that take its read data.
foreach sram $srams {
    set clock_pin [get_pins -of_objects $sram -filter "lib_pin_name == A_CLK"]
    set outputs [get_pins -of_objects $sram -filter "lib_pin_name =~ A_DOUT*"]
    set total 0.0
    set earliest ""
    set count 0
    set loads [get_pins -of_objects [get_nets -of_objects $outputs] -filter "direction == input"]
    foreach load $loads {
        foreach pin [get_pins -of_objects [get_cells -of_objects $load]] {
            if {![get_property $pin is_register_clock]} {
                continue
            }
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            set arrival [get_property $pin arrival_max_rise]
            if {$earliest eq "" || $arrival < $earliest} {
                set earliest $arrival
            }
            incr count
        }
    }
    if {$count > 0} {
        puts [format "SRAM %s %.3f %.3f %.3f %d" [get_full_name $sram] \
            [get_property $clock_pin arrival_max_rise] [expr {$total / $count}] $earliest $count]
    } else {
        puts "SRAM [get_full_name $sram] no read registers"
    }
}
