source flow/setup.tcl
set reports [file dirname $::env(STAGE_OUT)]/reports
file mkdir $reports

# CLOCK TREE
# Leaf clusters of 8 keep the kit's fanout limit of 8 on clock nets too.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
    -sink_clustering_enable -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER)

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# SRAM CLOCK TAPS
# The tree gives the SRAMs branches as deep as the registers around them. Each SRAM clock pin is
# moved up its own branch to the buffer input that lies closest to SRAM_CLOCK_LEAD ahead of the
# mean register arrival, which gives the read path that time and eases hold at the SRAM inputs.
# Nets with 8 loads are passed over to keep the fanout limit, and a branch left without loads
# is removed.
estimate_parasitics -placement
set block [ord::get_db_block]
set total 0.0
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property $pin lib_pin_name] ne "A_CLK"} {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
}
set target [expr {$total / $count - $::env(SRAM_CLOCK_LEAD)}]
puts [format "mean register clock arrival %.3f ns, SRAM target %.3f ns" [expr {$total / $count}] $target]

proc tree_buffer {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set buffer [$driver getInst]
    if {![string match sg13g2_buf* [[$buffer getMaster] getName]]} {
        return ""
    }
    return $buffer
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
        lappend srams $inst
    }
}
foreach inst $srams {
    set clock_term [$inst findITerm A_CLK]
    set leaf [$clock_term getNet]
    set arrival [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
    set best $leaf
    set best_error [expr {abs($arrival - $target)}]
    set net $leaf
    while {[set buffer [tree_buffer $net]] ne ""} {
        set net [[$buffer findITerm A] getNet]
        set arrival [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
        if {[llength [$net getITerms]] < 9 && abs($arrival - $target) < $best_error} {
            set best $net
            set best_error [expr {abs($arrival - $target)}]
        }
    }
    if {$best eq $leaf} {
        continue
    }
    $clock_term disconnect
    $clock_term connect $best
    puts "[$inst getName]: clock moved from [$leaf getName] to [$best getName]"

    set net $leaf
    while {[llength [$net getITerms]] == 1 && [set buffer [tree_buffer $net]] ne ""} {
        set upper [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $upper
    }
}

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# SUPPLY PINS
# The scan output gates and the cells of this stage are tied to the supply nets here.
global_connect

# REPORTS
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    report_clock_latency -scenes $corner -clock clk > $reports/clock_latency_clk_$corner.rpt
    report_clock_latency -scenes $corner -clock axil_clk > $reports/clock_latency_axil_$corner.rpt
}
report_clock_skew > $reports/clock_skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $reports/clock_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $reports/clock_hold_fast.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 3 > $reports/clock_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/clock_limits.rpt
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
