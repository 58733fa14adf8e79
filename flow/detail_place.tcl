source flow/setup.tcl
set reports [file dirname $::env(STAGE_OUT)]/reports
file mkdir $reports

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# LEGAL PLACEMENT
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
