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

# CLOCK BALANCE
# axil_clk comes from clk's source and the transfers between them are timed, but its tree is a
# quarter as deep, so every transfer into clk needed over a nanosecond of hold cells. Buffers at
# the root of axil_clk bring its mean register arrival at the slow corner to within half a buffer
# of clk's. The SDC is read again so that the axil_clk port budgets follow the later arrival.
estimate_parasitics -placement
set balance_net [get_nets -of_objects [get_ports axil_clk]]
lassign [[lindex [[[ord::get_db_block] findNet axil_clk] getITerms] 0] getAvgXY] found x y
set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
set step 0.0
set added 0
while {[set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axil_clk slow]}]] > $step / 2} {
    if {$added == 40} {
        error "axil_clk still $gap ns ahead of clk after $added balance buffers"
    }
    set before [mean_clock_arrival axil_clk slow]
    insert_buffer -buffer_cell $::env(CLOCK_BALANCE_BUFFER) -net $balance_net -location $location \
        -buffer_name clock_balance -net_name clock_balance_net
    estimate_parasitics -placement
    set step [expr {[mean_clock_arrival axil_clk slow] - $before}]
    incr added
}
puts [format "axil_clk balance buffers: %d, mean arrival behind clk: slow %.3f ns, fast %.3f ns" $added \
    [expr {[mean_clock_arrival axil_clk slow] - [mean_clock_arrival clk slow]}] \
    [expr {[mean_clock_arrival axil_clk fast] - [mean_clock_arrival clk fast]}]]
read_sdc $::env(SDC_FUNC)

# SRAM CLOCK TAPS
# The tree gives the SRAMs branches as deep as the registers around them. Each SRAM's two clock
# pins (A_CLK and A_BIST_CLK) are moved together up the A_CLK branch to the buffer input that lies
# closest to SRAM_CLOCK_LEAD ahead of the mean register arrival, which gives the read path that
# time and eases hold at the SRAM inputs on either port. The BIST clock must follow, because in
# the self-test A_DOUT is launched from it. Nets at the fanout limit of 8 are passed over, and a
# branch left without loads is removed.
estimate_parasitics -placement
set block [ord::get_db_block]
set total 0.0
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property $pin lib_pin_name] ni {A_CLK A_BIST_CLK}} {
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
set tap_master [[ord::get_db] findMaster [lindex $::env(CLOCK_BUFFERS) 0]]
set tap_count 0
foreach inst $srams {
    set clock_term [$inst findITerm A_CLK]
    set bist_term [$inst findITerm A_BIST_CLK]
    set leaf [$clock_term getNet]
    set bist_leaf [$bist_term getNet]
    set arrival [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
    set best ""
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
    if {$best eq ""} {
        set best $leaf
    }

    # A tap with room for one more load only gets a buffer of its own that drives both pins.
    foreach term [list $clock_term $bist_term] {
        $term disconnect
    }
    if {[llength [$best getITerms]] < 8} {
        set tap $best
    } else {
        set tap_buffer [odb::dbInst_create $block $tap_master sram_clock_tap_$tap_count]
        set tap [odb::dbNet_create $block sram_clock_tap_net_$tap_count]
        $tap setSigType CLOCK
        [$tap_buffer findITerm A] connect $best
        [$tap_buffer findITerm X] connect $tap
        lassign [$clock_term getAvgXY] found x y
        $tap_buffer setLocation $x $y
        $tap_buffer setPlacementStatus PLACED
        incr tap_count
    }
    foreach term [list $clock_term $bist_term] {
        $term connect $tap
    }
    puts "[$inst getName]: clock pins moved from [$leaf getName] and [$bist_leaf getName] to [$tap getName]"

    foreach name [lsort -unique [list [$leaf getName] [$bist_leaf getName]]] {
        set net [$block findNet $name]
        while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [set buffer [tree_buffer $net]] ne ""} {
            set upper [[$buffer findITerm A] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            set net $upper
        }
    }
}
puts "SRAM clock tap buffers: $tap_count"

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_hold $::env(HOLD_MARGIN)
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
