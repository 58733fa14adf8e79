source flow/setup.tcl
set reports [file dirname $::env(STAGE_OUT)]/reports
file mkdir $reports

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8 sinks.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
    -sink_clustering_enable -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER)

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# REPAIR
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_latency -clock clk > $reports/clock_latency.rpt
report_clock_skew > $reports/clock_skew.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/clock_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/clock_hold.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

save_stage
