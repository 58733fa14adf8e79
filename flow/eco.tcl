source flow/setup.tcl
set reports [file dirname $::env(STAGE_OUT)]/reports
file mkdir $reports

# ROUTED TIMING
extract_for_timing $::env(RC_RULES)
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "routed worst slack: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]

# The routed database is passed on untouched unless timing fails on it.
if {$setup_slack < 0 || $hold_slack < 0} {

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
    puts [format "after the ECO: setup %.3f ns, hold %.3f ns" \
        [worst_slack -max] [worst_slack -min]]
}

save_stage
