package require json

set name $::env(RUN_NAME)
set out $::env(POWER_OUT)
file mkdir $out

proc give_up {reason} {
    puts "$::name: FAIL $reason"
    exit 1
}

proc json_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return [json::json2dict $text]
}

# LIBRARIES
foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)] {
    read_lef $lef
}
read_liberty $::env(CELL_LIB_TYPICAL)
read_liberty $::env(SRAM_LIB_TYPICAL)

# DESIGN
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)

# ACTIVITY
# A VCD that misses the scope or the window would leave default activities in place, so the
# annotation and the clock periods it implies are checked.
utl::teeStringBegin
read_vcd -scope $::env(VCD_SCOPE) $::env(LAYOUT_VCD)
report_activity_annotation
set vcd_log [utl::teeStringEnd]
if {![regexp {\nvcd\s+(\d+)} $vcd_log -> annotated] || ![regexp {\nunannotated\s+(\d+)} $vcd_log -> missing]} {
    give_up "no activity annotation report"
}
if {$annotated == 0 || $missing > 0.05 * ($annotated + $missing)} {
    give_up "$annotated pins annotated from $::env(LAYOUT_VCD), $missing not"
}
if {[regexp {STA-(1450|1452|1453)[^\n]*} $vcd_log warning]} {
    give_up "the VCD does not fit the clocks: $warning"
}

# PARASITICS
# After the activities, because the VCD names the cells with bare slashes.
source [file join [file dirname [info script]] read_flat_spef.tcl]
if {[catch {read_flat_spef $::env(LAYOUT_SPEF) $out/${name}_parasitics} message]} {
    give_up $message
}
set block [ord::get_db_block]

# POWER
report_power
report_power -format json > $out/${name}_design.json
set design [json_file $out/${name}_design.json]
if {![dict exists $design Total total] || ![dict exists $design Macro total]} {
    give_up "report_power gave no total or macro row"
}
set total [dict get $design Total total]

set srams [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *]
set sram_count [llength $srams]
if {$sram_count == 0} {
    give_up "no instance of $::env(SRAM_MASTER)"
}
report_power -instances $srams
report_power -instances $srams -format json > $out/${name}_srams.json
set sram_power 0.0
foreach row [json_file $out/${name}_srams.json] {
    set sram_power [expr {$sram_power + [dict get $row total]}]
}
puts [format "POWER total %.4e W, %d SRAMs %.4e W, macro group %.4e W" $total $sram_count $sram_power \
    [dict get $design Macro total]]
if {!($total > 0.0) || !($sram_power > 0.0)} {
    give_up "power is zero"
}

# STATIC IR DROP
# The sources are the pin shapes of each supply net at the ideal voltage. Every shape must lie
# on TopMetal1, where the block's abstract has them.
set drops {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        give_up "no net $net_name"
    }
    set shapes 0
    set elsewhere 0
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                    incr shapes
                } else {
                    incr elsewhere
                }
            }
        }
    }
    puts "SOURCES $net_name $shapes pin shapes on TopMetal1, $elsewhere elsewhere"
    if {$shapes == 0 || $elsewhere != 0} {
        give_up "$net_name has $shapes pin shapes on TopMetal1 and $elsewhere elsewhere"
    }

    set voltages $out/${name}_$net_name.csv
    utl::teeStringBegin
    analyze_power_grid -net $net_name -voltage_file $voltages
    set grid_log [utl::teeStringEnd]
    if {![regexp {Worstcase IR drop:\s*(\S+) V} $grid_log -> drop] || ![string is double -strict $drop]
        || ![regexp {Supply voltage\s*:\s*(\S+) V} $grid_log -> voltage]} {
        give_up "no IR drop report for $net_name"
    }
    if {$net_name eq "VDD"} {
        set supply $voltage
    }

    # worst cell, for the report
    set channel [open $voltages]
    gets $channel
    set worst_cell ""
    set worst_drop -1.0
    while {[gets $channel row] >= 0} {
        lassign [split $row ,] cell - - x y cell_voltage
        set cell_drop [expr {abs($voltage - $cell_voltage)}]
        if {$cell_drop > $worst_drop} {
            set worst_drop $cell_drop
            set worst_cell "$cell ($x, $y)"
        }
    }
    close $channel
    file delete $voltages
    dict set drops $net_name $drop
    puts [format "DROP %s %.4e V, worst cell %s at %.4e V" $net_name $drop $worst_cell $worst_drop]
}

# VERDICT
# Both drops are in percent of the supply voltage of the VDD analysis.
if {!($supply > 0.0)} {
    give_up "supply voltage $supply"
}
set share $::env(DROP_SHARE)
set worst 0.0
set parts {}
foreach net_name {VDD VSS} {
    set percent [expr {100.0 * [dict get $drops $net_name] / $supply}]
    set worst [expr {max($worst, $percent)}]
    lappend parts [format "%s drop %.4f%%" $net_name $percent]
}
set summary [format "%.2f mW (%d SRAMs %.2f mW), %s (share %s%%)" [expr {$total * 1e3}] $sram_count \
    [expr {$sram_power * 1e3}] [join $parts ", "] $share]
if {$worst > $share} {
    give_up $summary
}
puts "$name: PASS $summary"
