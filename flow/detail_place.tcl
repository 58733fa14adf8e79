source flow/setup.tcl
source flow/channels.tcl
set reports [file dirname $::env(STAGE_OUT)]/reports
file mkdir $reports

# TIE CELLS
# Timing-driven placement grows buffer and inverter trees behind the tie cells, some of them
# across the die to the SRAMs' BIST pins, where their slew breaks the SRAM's limit. The constant
# SRAM inputs are given tie cells of their own beside them instead, one for each run of up to
# SRAM_TIE_FANOUT neighbouring pins of the same value within SRAM_TIE_SPAN, and branches left
# without loads are removed.
set block [ord::get_db_block]
set tie_masters [dict create 0 [[ord::get_db] findMaster sg13g2_tielo] 1 [[ord::get_db] findMaster sg13g2_tiehi]]
set tie_outputs [dict create 0 L_LO 1 L_HI]
set tie_fanout $::env(SRAM_TIE_FANOUT)
set tie_span [ord::microns_to_dbu $::env(SRAM_TIE_SPAN)]

proc constant_value {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    switch -regexp -- $master {
        {^sg13g2_tielo$} { return 0 }
        {^sg13g2_tiehi$} { return 1 }
        {^sg13g2_buf_\d+$} { return [constant_value [[[$driver getInst] findITerm A] getNet]] }
        {^sg13g2_inv_\d+$} {
            set value [constant_value [[[$driver getInst] findITerm A] getNet]]
            return [expr {$value eq "" ? "" : 1 - $value}]
        }
    }
    return ""
}

proc remove_branch {net} {
    set removed 0
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [[$net getFirstOutput] getInst]
        set input [$driver findITerm A]
        set upper [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        if {$upper eq "NULL"} {
            break
        }
        set net $upper
    }
    return $removed
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
        lappend srams $inst
    }
}
# channel_site SRAM TIE X Y: lower left corner and orientation for a tie of a pin that faces a
# junction channel, in the pin's row just beyond the column of read registers, or an empty string
# for a pin that faces no channel. Legalized out of the channel, a tie had a wire of up to 360 um
# to its pins, and the channels' mouths overflowed with them.
set tie_boxes {}
proc channel_site {sram tie x y} {
    set box [$sram getBBox]
    set edges [list [expr {abs($x - [$box xMin])}] west [expr {abs($x - [$box xMax])}] east \
        [expr {abs($y - [$box yMin])}] south [expr {abs($y - [$box yMax])}] north]
    set side [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
    set beyond [ord::microns_to_dbu [expr {$::env(SRAM_HALO) + 1.0 + $::env(READ_COLUMN) + 0.48}]]
    set width [[$tie getMaster] getWidth]
    switch $side {
        east { set left [expr {[$box xMax] + $beyond}] }
        west { set left [expr {[$box xMin] - $beyond - $width}] }
        default { return "" }
    }
    if {[blockage_at [expr {$left + $width / 2}] $y] eq ""} {
        return ""
    }
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        if {$left >= [$row_box xMin] && $left + $width <= [$row_box xMax]} {
            lappend rows [list [expr {abs([$row_box yMin] + [$row_box dy] / 2 - $y)}] $row]
        }
    }
    foreach candidate [lsort -integer -index 0 $rows] {
        set row [lindex $candidate 1]
        set row_box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set sites [expr {($left - [$row_box xMin]) / $site_width + ($side eq "east")}]
        set site_x [expr {[$row_box xMin] + $sites * $site_width}]
        set place [list $site_x [$row_box yMin] [expr {$site_x + $width}] [$row_box yMax]]
        set free 1
        foreach other $::tie_boxes {
            if {[lindex $place 0] < [lindex $other 2] && [lindex $other 0] < [lindex $place 2]
                    && [lindex $place 1] < [lindex $other 3] && [lindex $other 1] < [lindex $place 3]} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend ::tie_boxes $place
            return [list $site_x [$row_box yMin] [$row getOrient]]
        }
    }
    error "no row in the junction channel for the tie of [$sram getName]"
}

set index 0
set tied 0
set removed 0
set channel_ties 0
foreach inst $srams {
    # Constant inputs in the order of their place along the pin edge
    set pins [dict create 0 {} 1 {}]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {![$term isInputSignal] || $net eq "NULL"} {
            continue
        }
        set value [constant_value $net]
        if {$value eq ""} {
            continue
        }
        lassign [$term getAvgXY] found x y
        dict lappend pins $value [list $term $x $y]
    }
    foreach value {0 1} {
        set sorted [lsort -integer -index 1 [lsort -integer -index 2 [dict get $pins $value]]]
        set runs {}
        set run {}
        foreach pin $sorted {
            lassign $pin term x y
            if {[llength $run] > 0} {
                lassign [lindex $run 0] first_term first_x first_y
                if {[llength $run] == $tie_fanout || abs($x - $first_x) + abs($y - $first_y) > $tie_span} {
                    lappend runs $run
                    set run {}
                }
            }
            lappend run $pin
        }
        if {[llength $run] > 0} {
            lappend runs $run
        }

        foreach run $runs {
            set tie [odb::dbInst_create $block [dict get $tie_masters $value] "sram_tie_$index"]
            set tie_net [odb::dbNet_create $block "sram_tie_net_$index"]
            [$tie findITerm [dict get $tie_outputs $value]] connect $tie_net
            set old_nets {}
            foreach pin $run {
                set term [lindex $pin 0]
                lappend old_nets [[$term getNet] getName]
                $term disconnect
                $term connect $tie_net
                incr tied
            }
            lassign [lindex $run [expr {[llength $run] / 2}]] term x y
            set site [channel_site $inst $tie $x $y]
            if {$site eq ""} {
                $tie setLocation $x $y
                $tie setPlacementStatus PLACED
            } else {
                lassign $site x y orient
                $tie setOrient $orient
                $tie setLocation $x $y
                $tie setPlacementStatus FIRM
                carve $tie
                $tie_net setDoNotTouch 1
                incr channel_ties
            }
            incr index
            foreach name [lsort -unique $old_nets] {
                set net [$block findNet $name]
                if {$net ne "NULL"} {
                    incr removed [remove_branch $net]
                }
            }
        }
    }
}
puts "SRAM constant inputs: $tied on $index tie cells ($channel_ties of them in junction channels), cells removed behind them: $removed"

# REPAIR
# The func mode holds the scan ports by case analysis, which hides them from port buffering and
# from repair, although they switch while shifting (shift mode holds test_mode alone and times
# scan_en and scan_in). The case is lifted here and the SDC read again.
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
read_sdc $::env(SDC_FUNC)

# LEGAL PLACEMENT
# The register file's decode lies beside the AXI4-Lite ports at about 73% of the row space within
# 75 um, and the cells of the repair on routed wires overflowed one gcell edge there by a track.
# Its cells keep one free site to their right.
set_placement_padding -instances [get_cells u_regs/*] -right 1
detailed_placement
check_placement -verbose

# CONSTRAINT CHECK
check_setup -unconstrained_endpoints -verbose

# TIMING
# Ideal clocks until the tree is built.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

save_stage
