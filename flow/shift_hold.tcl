source flow/setup.tcl
set reports [file dirname $::env(STAGE_OUT)]/reports
file mkdir $reports

# SHIFT HOLD
# Functional mode holds scan_en at 0, so the chains' own paths are repaired here in shift mode.
estimate_parasitics -placement
repair_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $reports/shift_hold_fast.rpt
foreach corner $::env(CORNERS) {
    puts "corner $corner"
    report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

save_stage
