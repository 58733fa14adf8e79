source flow/setup.tcl
set reports [file dirname $::env(STAGE_OUT)]/reports
file mkdir $reports
set block [ord::get_db_block]

# NETS TO REROUTE
# Sign-off's routing check can flag a rule that the router's own check does not count, such as
# Metal1 spacing between the router's patch shapes at a pin. The nets at such markers are listed
# in flow/reroute_nets.txt, one a line, and their wires are routed again here. An empty list
# passes the routed database on unchanged.
set nets {}
set list [open $::env(REROUTE_NETS)]
foreach line [split [read $list] \n] {
    set name [string trim [lindex [split $line #] 0]]
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        error "$::env(REROUTE_NETS): $name is not a routed signal net of this layout"
    }
    lappend nets $net
}
close $list

if {![llength $nets]} {
    puts "no net to reroute, database passed on unchanged"
    save_stage
    exit 0
}

# ROUTED TIMING
extract_for_timing $::env(RC_RULES)
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]

# REROUTE
# The wires are destroyed inside an incremental global route, so that only these nets are
# routed again, with the detailed route stage's settings.
puts "rerouting [llength $nets] nets: [join [lmap net $nets {$net getName}] {, }]"
remove_fillers
global_route -start_incremental
foreach net $nets {
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $reports/repair_drc.rpt \
    -bottom_routing_layer $::env(ROUTE_BOTTOM) -top_routing_layer $::env(ROUTE_TOP) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $reports/repair_antenna.rpt
check_placement -verbose
save_stage

extract_for_timing $::env(RC_RULES)
puts [format "before the reroute: setup %.3f ns, hold %.3f ns" $setup_before $hold_before]
puts [format "after the reroute: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
