source flow/setup.tcl

set halo $::env(SRAM_HALO)

proc sram_box {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $edge }
}

proc ports {pattern} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$term getName]]} {
            lappend names [$term getName]
        }
    }
    lsort -dictionary $names
}

# OPENINGS
# The pixel input enters between V0 and V1, the codestream leaves between P2 and P3, and the
# south pins use the opening between the two halves of the south strip.
lassign [sram_box u_vlift/u_line0/u_macro] - v0_bottom - -
lassign [sram_box u_vlift/u_line1/u_macro] - - - v1_top
lassign [sram_box u_vlift/u_line3/u_macro] - - v3_right -
lassign [sram_box u_pbuf/u_bank1/u_macro] p1_left - - -
lassign [sram_box u_pbuf/u_bank2/u_macro] - p2_bottom - -
lassign [sram_box u_pbuf/u_bank3/u_macro] - - - p3_top

set west_low [expr {$v1_top + $halo}]
set west_high [expr {$v0_bottom - $halo}]
set east_low [expr {$p3_top + $halo}]
set east_high [expr {$p2_bottom - $halo}]
set south_low [expr {$v3_right + $halo}]
set south_high [expr {$p1_left - $halo}]

# WEST AND EAST
set pixel [concat [ports s_pix_tvalid] [ports s_pix_tready] [ports s_pix_tuser] [ports s_pix_tlast] \
    [ports s_pix_tdata*]]
set_io_pin_constraint -pin_names $pixel -region left:$west_low-$west_high -group -order

set stream [concat [ports m_cs_tvalid] [ports m_cs_tready] [ports m_cs_tlast] [ports m_cs_tuser] \
    [ports m_cs_tdata*]]
set_io_pin_constraint -pin_names $stream -region right:$east_low-$east_high -group -order

# SOUTH
# Scan takes the west part of the opening, the clocks and resets its middle, next to the clock
# root, and the configuration port the east part.
set scan [concat [ports scan_en] [ports test_mode] [ports scan_in*] [ports scan_out*]]
set clocks [list rst_n clk axil_clk axil_rst_n]
set config [ports s_axil_*]
set clock_width [expr {0.1 * ($south_high - $south_low)}]
set share [expr {double([llength $scan]) / ([llength $scan] + [llength $config])}]
set scan_high [expr {$south_low + $share * ($south_high - $south_low - $clock_width)}]
set config_low [expr {$scan_high + $clock_width}]
set_io_pin_constraint -pin_names $scan -region bottom:$south_low-$scan_high
set_io_pin_constraint -pin_names $clocks -region bottom:$scan_high-$config_low -group -order
set_io_pin_constraint -pin_names $config -region bottom:$config_low-$south_high

place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V) -min_distance 1

save_stage
