# LIBRARIES
# One corner for each run, setup and hold both.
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

set srams [get_cells -filter "ref_name == $::env(SRAM_MASTER)"]
if {[llength $srams] != 8} {
    error "found [llength $srams] SRAMs, expected 8"
}

# slack PIN KIND: the pin's worst slack, or an error for a pin without a timed path
proc slack {pin kind} {
    set value [get_property $pin slack_$kind]
    if {![string is double -strict $value] || abs($value) > 1e3} {
        error "[get_full_name $pin] has no timed $kind path"
    }
    return $value
}

# wire_length WIRE: routed length in um, each segment along its centre line
proc wire_length {wire} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set length 0
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {![$box isVia]} {
                incr length [expr {abs([$box getDX] - [$box getDY])}]
            }
        }
    }
    expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# A_DOUT NETS
# Load and wire of every read net, the cells on it besides the SRAM, and the slack at its register.
set rows {}
set others {}
foreach pin [get_pins -of_objects $srams -filter "direction == output"] {
    if {![string match A_DOUT* [get_property $pin lib_pin_name]]} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        error "[get_full_name $pin] has no net"
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set clock [get_pins -quiet -of_objects [get_cells -of_objects [lindex $loads 0]] -filter "lib_pin_name == CLK"]
    if {[llength $loads] != 1 || [llength $clock] != 1} {
        lappend others [get_full_name $pin]
    }
    set wire [[sta::sta_to_db_net $net] getWire]
    if {$wire eq "NULL"} {
        error "[get_full_name $net] has no wire"
    }
    set length [wire_length $wire]
    set load [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
    lappend rows [list [get_full_name $pin] $load $length [slack [lindex $loads 0] max] [slack [lindex $loads 0] min]]
}
if {[llength $rows] == 0} {
    error "no A_DOUT pin found"
}

# summary INDEX ORDER: worst row by that column, and the column's mean
proc summary {rows index order} {
    set sum 0.0
    foreach row $rows {
        set sum [expr {$sum + [lindex $row $index]}]
    }
    set worst [lindex [lsort -real -$order -index $index $rows] 0]
    list [lindex $worst $index] [lindex $worst 0] [expr {$sum / [llength $rows]}]
}

puts [format "READ %s %d A_DOUT pins, %d with another cell than one register on the net" \
    $corner [llength $rows] [llength $others]]
puts [format "READ %s load worst %.2f fF at %s, mean %.2f fF" $corner {*}[summary $rows 1 decreasing]]
puts [format "READ %s wire worst %.1f um at %s, mean %.1f um" $corner {*}[summary $rows 2 decreasing]]
puts [format "READ %s setup worst %.3f ns at %s, mean %.3f ns" $corner {*}[summary $rows 3 increasing]]
puts [format "READ %s hold worst %.3f ns at %s, mean %.3f ns" $corner {*}[summary $rows 4 increasing]]
foreach name [lrange $others 0 9] {
    puts "OTHER $name"
}

# HOLD CELLS AT THE SRAM INPUTS
# Buffers and delay cells in a chain in front of each SRAM input but the clocks, each counted once
# where a tree serves several pins. Those that hold repair added (named hold, or delay cells) are
# counted apart.
set chain 0
set hold 0
set inputs 0
set seen [dict create]
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {[string match *CLK $name]} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    incr inputs
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
            break
        }
        if {![dict exists $seen [get_full_name $cell]]} {
            dict set seen [get_full_name $cell] 1
            incr chain
            if {[regexp {(^|/)hold\d+$} [get_full_name $cell]] || [string match sg13g2_dlygate* $master]} {
                incr hold
            }
        }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
}
puts [format "INPUTS %s %d SRAM inputs, %d buffers and delay cells in front of them, %d of them for hold" \
    $corner $inputs $chain $hold]

if {[llength $others] > 0} {
    error "[llength $others] A_DOUT nets drive another cell than one register"
}
