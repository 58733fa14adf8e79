source flow/setup.tcl
set reports [file dirname $::env(STAGE_OUT)]/reports
file mkdir $reports

set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(SPARE_PREFIX)
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# GROUP
# The cells of a group stand side by side in one row, their tie cells first. Every input is
# tied low but the flip-flops' resets, which are tied high so that the flip-flops sit inactive.
set members {}
set group_width 0
set inputs {}
foreach name $::env(SPARE_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spare cell $name is not in the library"
    }
    lappend members $master
    incr group_width [$master getWidth]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            lappend inputs [expr {[$mterm getName] eq "RESET_B"}]
        }
    }
}
set tie_masters [dict create 0 [$db findMaster sg13g2_tielo] 1 [$db findMaster sg13g2_tiehi]]
set tie_outputs [dict create 0 L_LO 1 L_HI]
set tie_names [dict create 0 tielo 1 tiehi]
set fanout $::env(SPARE_TIE_FANOUT)
foreach value {0 1} {
    set loads [llength [lsearch -all $inputs $value]]
    set tie_count [expr {($loads + $fanout - 1) / $fanout}]
    incr group_width [expr {$tie_count * [[dict get $tie_masters $value] getWidth]}]
}

# ROW SPACE
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
}
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc blocked {x0 y0 x1 y1} {
    foreach box $::blockages {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 1
        }
    }
    return 0
}

proc in_rows {x y} {
    foreach row $::rows {
        lassign $row x0 y0 x1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y < $y0 + $::row_height} {
            return [expr {![blocked $x $y $x $y]}]
        }
    }
    return 0
}

# OCCUPANCY
# Global placement leaves cells overlapping and off the rows, so each cell counts in a row by
# the share of the row's height it covers. Cells are binned by 100 um columns for the search.
set bin [ord::microns_to_dbu 100]
array set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set column [expr {[$box xMin] / $bin}]} {$column <= [$box xMax] / $bin} {incr column} {
        lappend columns($column) $entry
    }
}

proc row_cover {x0 x1 y} {
    set cells {}
    set seen {}
    for {set column [expr {$x0 / $::bin}]} {$column <= $x1 / $::bin} {incr column} {
        if {![info exists ::columns($column)]} {
            continue
        }
        foreach entry $::columns($column) {
            lassign $entry cx0 cy0 cx1 cy1
            set overlap [expr {min($cy1, $y + $::row_height) - max($cy0, $y)}]
            if {$overlap > 0 && $cx1 > $x0 && $cx0 < $x1 && ![dict exists $seen $entry]} {
                dict set seen $entry 1
                lappend cells [list $cx0 $cx1 [expr {double($overlap) / $::row_height}]]
            }
        }
    }
    return $cells
}

# SITES BY QUERY
# Each group takes the window of row space with the least cell cover within a quarter of the grid
# pitch of its grid point, and the nearest such window on a tie. Grid points outside the rows
# (SRAMs, their halos, the junction channels) get no group.
lassign $::env(SPARE_GRID) grid_columns grid_rows
set core [$block getCoreArea]
set pitch_x [expr {double([$core dx]) / $grid_columns}]
set pitch_y [expr {double([$core dy]) / $grid_rows}]
set reach_x [expr {int($pitch_x / 4)}]
set reach_y [expr {int($pitch_y / 4)}]
set step [expr {2 * $site_width}]

set sites {}
for {set j 0} {$j < $grid_rows} {incr j} {
    for {set i 0} {$i < $grid_columns} {incr i} {
        set point_x [expr {int([$core xMin] + ($i + 0.5) * $pitch_x)}]
        set point_y [expr {int([$core yMin] + ($j + 0.5) * $pitch_y)}]
        if {![in_rows $point_x $point_y]} {
            continue
        }
        set best {}
        foreach row $rows {
            lassign $row x0 y0 x1 orient
            if {abs($y0 + $row_height / 2 - $point_y) > $reach_y} {
                continue
            }
            set low [expr {max($x0, $point_x - $reach_x - $group_width / 2)}]
            set low [expr {$x0 + (($low - $x0 + $site_width - 1) / $site_width) * $site_width}]
            set high [expr {min($x1, $point_x + $reach_x + $group_width / 2) - $group_width}]
            if {$high < $low} {
                continue
            }
            set cells [row_cover $low [expr {$high + $group_width}] $y0]
            for {set x $low} {$x <= $high} {incr x $step} {
                set right [expr {$x + $group_width}]
                if {[blocked $x $y0 $right [expr {$y0 + $row_height}]]} {
                    continue
                }
                set cover 0.0
                foreach cell $cells {
                    lassign $cell cx0 cx1 share
                    set overlap [expr {min($cx1, $right) - max($cx0, $x)}]
                    if {$overlap > 0} {
                        set cover [expr {$cover + $overlap * $share}]
                    }
                }
                set cover [expr {round($cover / $site_width)}]
                set distance [expr {hypot($x + $group_width / 2 - $point_x, $y0 + $row_height / 2 - $point_y)}]
                if {$best eq "" || $cover < [lindex $best 0]
                    || ($cover == [lindex $best 0] && $distance < [lindex $best 1])} {
                    set best [list $cover $distance $x $y0 $orient $point_x $point_y]
                }
            }
        }
        if {$best eq ""} {
            error "no row space for a spare group near ([ord::dbu_to_microns $point_x], [ord::dbu_to_microns $point_y])"
        }
        lappend sites $best
    }
}

# PLACEMENT AND TIES
# Outputs stay unconnected.
proc spare_inst {master name x y orient} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::spare_insts $inst
    return $inst
}
set spare_insts {}
set spare_nets {}

set report {}
set area 0.0
set count 0
set group 0
foreach entry $sites {
    lassign $entry cover distance x y orient point_x point_y
    set tag [format "%s_%02d" $prefix $group]
    set kinds [dict create]
    set cells {}
    foreach master $members {
        set kind [regsub {_\d+$} [regsub {^sg13g2_} [$master getName] {}] {}]
        dict incr kinds $kind
        lappend cells [list $master "${tag}_${kind}_[expr {[dict get $kinds $kind] - 1}]"]
    }

    set placed_x $x
    set ties [dict create 0 {} 1 {}]
    foreach value {0 1} {
        set needed [llength [lsearch -all $inputs $value]]
        for {set k 0} {$k * $fanout < $needed} {incr k} {
            set master [dict get $tie_masters $value]
            set tie [spare_inst $master "${tag}_[dict get $tie_names $value]_$k" $placed_x $y $orient]
            set net [odb::dbNet_create $block "${tag}_[dict get $tie_names $value]_net_$k"]
            [$tie findITerm [dict get $tie_outputs $value]] connect $net
            lappend spare_nets $net
            dict lappend ties $value $net
            incr placed_x [$master getWidth]
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    set used [dict create 0 0 1 0]
    foreach cell $cells {
        lassign $cell master name
        set inst [spare_inst $master $name $placed_x $y $orient]
        incr placed_x [$master getWidth]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        foreach term [$inst getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set value [expr {[[$term getMTerm] getName] eq "RESET_B"}]
            set net [lindex [dict get $ties $value] [expr {[dict get $used $value] / $fanout}]]
            $term connect $net
            dict incr used $value
        }
        incr count
    }
    lappend report [format "%-10s %9.2f %9.2f   %9.2f %9.2f   %5.1f um  %3d" $tag \
        [ord::dbu_to_microns $point_x] [ord::dbu_to_microns $point_y] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns [expr {int($distance)}]] $cover]
    incr group
}
global_connect

# A dont_touch instance can no longer be wired, so the marks come last. They keep repair, the
# clock tree and scan off the spares and their tie nets.
foreach inst $spare_insts {
    $inst setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}

set summary [format "spare groups: %d of %d grid points, %d cells, %.1f um2 with their tie cells" \
    $group [expr {$grid_columns * $grid_rows}] $count $area]
set file [open $reports/spares.rpt w]
puts $file $summary
puts $file "group          grid x    grid y     site x    site y   offset  covered sites"
puts $file [join $report \n]
close $file
puts $summary

save_stage
