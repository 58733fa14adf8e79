source flow/setup.tcl
set reports [file dirname $::env(STAGE_OUT)]/reports
file mkdir $reports

# EXTRACTION
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(STAGE_OUT).spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(STAGE_OUT).spef
}

# REPORTS
foreach corner $::env(CORNERS) {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 3 \
        > $reports/final_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 3 \
        > $reports/final_hold_$corner.rpt
    report_clock_latency -scenes $corner -digits 3 > $reports/final_latency_$corner.rpt
    puts "corner $corner"
    report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
check_antennas -report_file $reports/final_antenna.rpt

save_stage
