set_thread_count $::env(THREADS)

# TOOL HOOKS
if {[info exists ::env(TOOL_HOOKS)]} {
    source $::env(TOOL_HOOKS)
}

# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
# Stages from the clock tree on time the slow and fast corners together.
if {[info exists ::env(CORNERS)]} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        set upper [string toupper $corner]
        read_liberty -corner $corner $::env(CELL_LIB_$upper)
        read_liberty -corner $corner $::env(SRAM_LIB_$upper)
    }
} else {
    read_liberty $::env(CELL_LIB_SLOW)
    read_liberty $::env(SRAM_LIB_SLOW)
}

# DESIGN
if {[info exists ::env(STAGE_IN)]} {
    read_db $::env(STAGE_IN)
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
} else {
    read_verilog $::env(NETLIST)
    link_design wve
}
# Stages after the tree read the SDC with propagated clocks and port budgets from the tree.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
if {[info exists ::env(STAGE_SDC)]} {
    read_sdc $::env(STAGE_SDC)
} else {
    read_sdc $::env(SDC_FUNC)
}

# WIRES
set_wire_rc -signal -layers {Metal2 Metal3 Metal4}
set_wire_rc -clock -layers {Metal4 Metal5}
set_dont_use $::env(DONT_USE)

proc save_stage {} {
    write_db $::env(STAGE_OUT).odb
    write_def $::env(STAGE_OUT).def
    write_verilog $::env(STAGE_OUT).v
}
