source flow/setup.tcl
set reports [file dirname $::env(STAGE_OUT)]/reports
file mkdir $reports

# SRAM INPUT DIODES
# The sign-off antenna check counts the Metal2 on the SRAM inputs more strictly than the router
# does (one address net read 238 against 200 where the router saw no fault), so every switching
# SRAM input gets a diode beside its pin before routing. Tie nets and the clock pins get none.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
        lappend srams $inst
    }
}
set diodes 0
foreach inst $srams {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {![$term isInputSignal] || $net eq "NULL" || [[$term getMTerm] getName] in {A_CLK A_BIST_CLK}} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set diode [odb::dbInst_create $block $diode_master "sram_diode_$diodes"]
        [$diode findITerm A] connect $net
        lassign [$term getAvgXY] found x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr diodes
    }
}
puts "SRAM input diodes: $diodes"
detailed_placement
global_connect

# LAYER RESERVES
# Metal2 carries most of the pin access, so it keeps the largest reserve.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# The router ends with some overflow left rather than stop, so the stage fails on its report.
proc check_overflow {report} {
    if {[file exists $report] && [file size $report] > 0} {
        error "global route left overflow, see $report"
    }
}
file delete {*}[glob -nocomplain $reports/congestion*.rpt]
global_route -congestion_report_file $reports/congestion.rpt -verbose
check_overflow $reports/congestion.rpt

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
# The scan ports are lifted out of their case analysis for the electrical repair, as at placement,
# and the limits keep a margin for the sign-off extraction's larger capacitance.
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
read_sdc $::env(SDC_FUNC)
repair_timing -setup
repair_hold $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
check_overflow $reports/congestion_repair.rpt

# ANTENNAS
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $reports/groute_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_limits.rpt
foreach corner $::env(CORNERS) {
    puts "corner $corner"
    report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

save_stage
