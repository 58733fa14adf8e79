source flow/setup.tcl

# GLOBAL PLACEMENT
set options [list -density $::env(PLACE_DENSITY)]
if {$::env(TIMING_DRIVEN)} {
    lappend options -timing_driven
}
global_placement {*}$options

# CONSTRAINT CHECK
check_setup -unconstrained_endpoints -verbose

# TIMING
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min

save_stage
