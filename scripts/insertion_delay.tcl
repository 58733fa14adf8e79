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
    read_spef $::env(LAYOUT_SPEF)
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

# SRAM CLOCK OFFSET
# Each SRAM clock against the clock arrivals at the registers that take its read data.
foreach sram [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *] {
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
