# Hold at the SRAM inputs on the final layout, one corner a session (the fast one is where hold
# binds). For each SRAM and each class of input pins: the hold cells in front of the pins, the
# worst hold slack, and on that path the clock arrival at the SRAM's clock pin (A_CLK, or
# A_BIST_CLK for the self-test inputs) and at the launching register's clock pin. The SRAM's hold
# time is about 0.3 ns at the fast corner, so a later SRAM clock or an earlier launch clock asks
# for hold cells.

# LIBRARIES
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

# hold_cells SRAM: dict of pin class to the hold cells in front of those pins, each cell counted
# once for the SRAM (buffers and delay cells in a chain; hold cells are named holdN or are delay
# cells, as read_paths.tcl counts them)
proc hold_cells {sram} {
    set seen [dict create]
    set counts [dict create]
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        set name [get_property $pin lib_pin_name]
        if {[string match *CLK $name]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        regsub {\[.*} $name {} class
        dict incr counts $class 0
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
            set cell_name [get_full_name $cell]
            if {![dict exists $seen $cell_name]} {
                dict set seen $cell_name 1
                if {[regexp {(^|/)hold\d+$} $cell_name] || [string match sg13g2_dlygate* $master]} {
                    dict incr counts $class
                }
            }
            set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        }
    }
    return $counts
}

# worst_hold PINS FILE: slack, capture clock arrival at the SRAM and launch clock arrival of the
# worst hold path to the pins, read from the expanded report written to FILE
proc worst_hold {pins file} {
    report_checks -path_delay min -to $pins -format full_clock_expanded -digits 3 > $file
    set report [open $file]
    set slack ""
    set capture ""
    set launch ""
    set last ""
    while {[gets $report line] >= 0} {
        if {[regexp {^\s+([-0-9.]+)\s+([-0-9.]+)\s+\^ \S+/A_(BIST_)?CLK \(} $line -> delay time bist]} {
            set capture $time
        } elseif {$launch eq "" && [regexp {^\s+([-0-9.]+)\s+([-0-9.]+)\s+[\^v] \S+/CLK \(sg13g2_} $line -> delay time]} {
            set launch $time
        } elseif {[regexp {^\s+([-0-9.]+)\s+slack \(} $line -> value]} {
            set slack $value
        }
    }
    close $report
    if {$slack eq "" || $capture eq "" || $launch eq ""} {
        error "no complete hold path in $file"
    }
    list $slack $capture $launch
}

# REPORT
set total 0
file mkdir $::env(PARASITICS_WORK)
foreach sram $srams {
    set sram_name [get_full_name $sram]
    set counts [hold_cells $sram]
    foreach class [lsort [dict keys $counts]] {
        set pins [get_pins -quiet $sram_name/${class}*]
        set cells [dict get $counts $class]
        incr total $cells
        set file $::env(PARASITICS_WORK)/[string map {/ _} $sram_name]_$class.rpt
        if {[catch {worst_hold $pins $file} result]} {
            # Inputs tied to a constant have no timed path; a class with hold cells must have one.
            if {$cells > 0} {
                error "$sram_name $class: $result"
            }
            puts [format "UNTIMED %s %s %s no hold path, no hold cells" $corner $sram_name $class]
            continue
        }
        lassign $result slack capture launch
        puts [format "HOLD %s %s %s cells %d slack %.3f capture %.3f launch %.3f" \
            $corner $sram_name $class $cells $slack $capture $launch]
    }
}
puts [format "HOLD %s total %d hold cells in front of the SRAM inputs, counted for each SRAM" $corner $total]
