source flow/setup.tcl
set reports [file dirname $::env(STAGE_OUT)]/reports
file mkdir $reports

# ROUTED TIMING
extract_for_timing $::env(RC_RULES)
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set slew_share [sta::max_slew_check_slack_limit]
set cap_share [sta::max_capacitance_check_slack_limit]
puts [format "routed worst slack: setup %.3f ns, hold %.3f ns; slew %.1f%% and load %.1f%% under their limits" \
    $setup_slack $hold_slack [expr {100.0 * $slew_share}] [expr {100.0 * $cap_share}]]

# The routed database is passed on untouched unless timing fails on it or a slew or load comes
# within the repair margins of its limit. The sign-off reads the slow corner with 12% more wire
# capacitance than this extraction, so a net that passes here with less margin can fail there.
if {$setup_slack < 0 || $hold_slack < 0 || $slew_share < $::env(SLEW_MARGIN) / 100.0
        || $cap_share < $::env(CAP_MARGIN) / 100.0} {

    # REPAIR
    remove_fillers
    global_route -start_incremental
    unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    read_sdc $::env(SDC_FUNC)
    repair_timing -setup
    repair_hold $::env(HOLD_MARGIN)
    detailed_placement
    global_route -end_incremental

    # ROUTE THE TOUCHED NETS
    detailed_route -output_drc $reports/eco_drc.rpt \
        -bottom_routing_layer $::env(ROUTE_BOTTOM) -top_routing_layer $::env(ROUTE_TOP) -verbose 1
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_placement
    detailed_route -output_drc $reports/eco_drc.rpt \
        -bottom_routing_layer $::env(ROUTE_BOTTOM) -top_routing_layer $::env(ROUTE_TOP) -verbose 1
    check_antennas -report_file $reports/eco_antenna.rpt
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose

    extract_for_timing $::env(RC_RULES)
    puts [format "after the ECO: setup %.3f ns, hold %.3f ns; slew %.1f%% and load %.1f%% under their limits" \
        [worst_slack -max] [worst_slack -min] [expr {100.0 * [sta::max_slew_check_slack_limit]}] \
        [expr {100.0 * [sta::max_capacitance_check_slack_limit]}]]
}

save_stage
