source flow/setup.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc on_grid {value} {
    expr {round($value / 0.005) * 0.005}
}

# SRAM SUPPLY BARS
# The SRAM has its supply bars on Metal4 across its short side, and short VDD bars near its pin
# edge that end this far from it.
set sram_master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set sram_short [ord::dbu_to_microns [$sram_master getHeight]]
set short_bars 0.0
foreach pin [[$sram_master findMTerm VDD!] getMPins] {
    foreach box [$pin getGeometry] {
        if {[$box yMax] - [$box yMin] < [$sram_master getHeight] / 2} {
            set short_bars [expr {max($short_bars, [ord::dbu_to_microns [$box yMax]])}]
        }
    }
}

# CORE GRID
# The TopMetal1 pitch is stretched so that a VDD strap lies over the short VDD bars of the corner
# SRAMs at both ends of the core. Those SRAMs then need no straps of their own.
set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set west_column [expr {$core_left + $sram_short - $short_bars / 2.0}]
set east_column [expr {$core_right - $sram_short + $short_bars / 2.0}]
set span [expr {$east_column - $west_column}]
set top_pitch [expr {round(100.0 * $span / round($span / $::env(TOP_STRAP_PITCH))) / 100.0}]
set top_width $::env(TOP_STRAP_WIDTH)
set top_offset [on_grid [expr {fmod($west_column - $core_left, $top_pitch) - $top_width / 2.0}]]
puts [format "TopMetal1 straps: pitch %.2f um, first VDD strap at %.2f um" $top_pitch \
    [expr {$core_left + $top_offset + $top_width / 2.0}]]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset \
    -spacing [expr {$top_pitch / 2.0 - $top_width}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRIDS
proc srams_in {orientations} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER) && [$inst getOrient] in $orientations} {
            lappend names [$inst getName]
        }
    }
    return $names
}

# Strip SRAMs keep their bars upright, so Metal5 straps cross them, with one VDD strap over the
# short bars.
set strap_width $::env(SRAM_STRAP_WIDTH)
set strap_pitch $::env(SRAM_STRAP_PITCH)
set strap_spacing [expr {$strap_pitch / 2.0 - $strap_width}]
set near_offset [on_grid [expr {($short_bars - $strap_width) / 2.0}]]
set far_offset [on_grid [expr {fmod($sram_short - ($short_bars + $strap_width) / 2.0, $strap_pitch)}]]
foreach {grid orientation offset} [list strip_north R0 $near_offset strip_south MX $far_offset] {
    define_pdn_grid -macro -name $grid -instances [srams_in $orientation] -grid_over_boundary \
        -starts_with POWER
    add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -pitch $strap_pitch \
        -spacing $strap_spacing -offset $offset
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

# Turned SRAMs have their bars parallel to Metal5, so the core's TopMetal1 straps cross them with
# via stacks down to Metal4.
define_pdn_grid -macro -name turned -instances [srams_in {R90 R270}] -grid_over_boundary
add_pdn_connect -grid turned -layers {Metal4 TopMetal1}

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage
