source flow/setup.tcl

set block [ord::get_db_block]
set site_width 0.48
set row_height 3.78

# AREAS
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The die keeps the aspect ratio, and the core inside the margin holds cells and macros at the
# target utilization.
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
if {$::env(DIE_SIZE) ne ""} {
    lassign $::env(DIE_SIZE) die_width die_height
    set sites [expr {int(round(($die_width - 2 * $margin_x) / $site_width))}]
    set rows [expr {int(round(($die_height - 2 * $margin_y) / $row_height))}]
} else {
    set aspect $::env(ASPECT)
    set core_target [expr {($cell_area + $macro_area) / ($::env(UTILIZATION) / 100.0)}]
    set b [expr {-2.0 * ($aspect * $margin_y + $margin_x)}]
    set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
    set height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
    set rows [expr {int(round(($height - 2 * $margin_y) / $row_height))}]
    set sites [expr {int(round(($aspect * $height - 2 * $margin_x) / $site_width))}]
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]

initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

puts [format "cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# SRAMS
# Strip SRAMs lie along the north and south core edges with their pins toward the middle band.
# The corner SRAMs are turned so that their pin edge faces the core.
set sram_master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set sram_long [ord::dbu_to_microns [$sram_master getWidth]]
set sram_short [ord::dbu_to_microns [$sram_master getHeight]]
set channel $::env(JUNCTION_CHANNEL)
set west_strip [expr {$core_left + $sram_short + $channel}]
set east_strip [expr {$core_right - $sram_short - $channel - $sram_long}]
set north_strip [expr {$core_top - $sram_short}]
set corner_north [expr {$core_top - $sram_long}]
set corner_east [expr {$core_right - $sram_short}]

set arrangement [list \
    u_vlift/u_line0/u_macro $core_left $corner_north R90 \
    u_vlift/u_line1/u_macro $core_left $core_bottom R90 \
    u_vlift/u_line2/u_macro $west_strip $north_strip R0 \
    u_vlift/u_line3/u_macro $west_strip $core_bottom MX \
    u_pbuf/u_bank0/u_macro $east_strip $north_strip R0 \
    u_pbuf/u_bank1/u_macro $east_strip $core_bottom MX \
    u_pbuf/u_bank2/u_macro $corner_east $corner_north R270 \
    u_pbuf/u_bank3/u_macro $corner_east $core_bottom R270]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
        lappend srams [$inst getName]
    }
}
if {[llength $srams] != 8} {
    error "found [llength $srams] SRAMs of $::env(SRAM_MASTER), expected 8"
}

foreach {name x y orientation} $arrangement {
    if {$name ni $srams} {
        error "SRAM $name is not in the netlist"
    }
    set x [expr {round($x / 0.005) * 0.005}]
    set y [expr {round($y / 0.005) * 0.005}]
    place_inst -name $name -location [list $x $y] -orientation $orientation -status FIRM
}

# KEEP-OUTS
# The four junctions between a corner SRAM and the strip SRAM its pins face stay free of cells for
# the pin escape, and rows stop a halo short of every SRAM.
set halo $::env(SRAM_HALO)
set strip_bottom [expr {$core_bottom + $sram_short}]
set west_channel [expr {$core_left + $sram_short}]
set east_channel [expr {$corner_east - $channel}]
set north_edge [expr {$north_strip - $halo}]
set south_edge [expr {$strip_bottom + $halo}]
create_blockage -region [list $west_channel $north_edge $west_strip $core_top]
create_blockage -region [list $west_channel $core_bottom $west_strip $south_edge]
create_blockage -region [list $east_channel $north_edge $corner_east $core_top]
create_blockage -region [list $east_channel $core_bottom $corner_east $south_edge]
cut_rows -halo_width_x $halo -halo_width_y $halo

save_stage
