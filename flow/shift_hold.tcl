source flow/setup.tcl
set reports [file dirname $::env(STAGE_OUT)]/reports
file mkdir $reports

# SHIFT HOLD
# Functional mode holds scan_en at 0, so the chains' own paths and the scan-enable tree are
# repaired here in shift mode, where scan_en is timed.
estimate_parasitics -placement
repair_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# PATH CLASSES
# Shift paths end at the scan data pins and scan-enable paths start at scan_en. Capture and port
# paths stay in the groups of their clocks.
set shift_pins {}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] eq "SCD"} {
        lappend shift_pins $pin
    }
}
group_path -name shift -to $shift_pins
group_path -name scan_enable -from [get_ports scan_en]

# REPORTS
estimate_parasitics -placement
report_checks -path_delay min_max -path_group scan_enable -group_path_count 3 -digits 3 \
    -fields {slew fanout} > $reports/shift_scan_enable.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/shift_limits.rpt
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
