# LIBRARIES
# One corner a session: setup at the slow corner, hold at the fast one.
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
source [file join [file dirname [info script]] read_flat_spef.tcl]
read_flat_spef $::env(LAYOUT_SPEF) $::env(PARASITICS_WORK)

# ENABLE PINS
# The slack of the clock-gating check at each gate's enable pin, worst first.
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set rows {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "lib_pin_name == GATE"] {
    set slack [get_property $pin slack_$kind]
    if {![string is double -strict $slack] || abs($slack) > 1e3} {
        puts "UNTIMED [get_full_name $pin]"
        continue
    }
    lappend rows [list $slack [get_full_name $pin]]
}
set rows [lsort -real -index 0 $rows]
puts [format "GATES %s %s %d" $corner $kind [llength $rows]]
foreach row [lrange $rows 0 9] {
    puts [format "SLACK %.3f %s" {*}$row]
}
