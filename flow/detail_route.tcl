source flow/setup.tcl
set reports [file dirname $::env(STAGE_OUT)]/reports
file mkdir $reports

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $::env(ROUTE_BOTTOM) -top_routing_layer $::env(ROUTE_TOP) -verbose 1

# ANTENNAS
# The router cures most antenna faults itself, by its own count. Diodes go on every net above 70%
# of a limit as well, because the sign-off check counted one SRAM address net 14% over where the
# router counted none, and the changed nets are routed again.
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $::env(ROUTE_BOTTOM) -top_routing_layer $::env(ROUTE_TOP) -verbose 1
check_antennas -report_file $reports/antenna.rpt

# FILL
# Plain fill cells only, because the kit's decap cells break rule M1.b next to routed Metal1.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage
