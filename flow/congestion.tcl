source flow/setup.tcl
set reports [file dirname $::env(STAGE_OUT)]/reports
file mkdir $reports

# GLOBAL ROUTE PROBE
# A trial global route of the placed design, kept apart from the flow, shows where the junctions
# and the middle band overflow before the clock tree is built.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
