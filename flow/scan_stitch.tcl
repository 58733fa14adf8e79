source flow/setup.tcl

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set and_master [[ord::get_db] findMaster sg13g2_and2_1]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {[$term getNet] eq "NULL"} {
        $term connect [odb::dbNet_create [ord::get_db_block] $name]
    }
    $term getNet
}

# DOMAINS
set domains {}
foreach clock {clk axil_clk} {
    set members {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend members $inst
        }
    }
    dict set domains $clock $members
}
set total [expr {[llength [dict get $domains clk]] + [llength [dict get $domains axil_clk]]}]
set scan_count 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_count
    }
}
if {$total != $scan_count} {
    error "$scan_count scan flip-flops, but only $total of them are clocked by clk or axil_clk"
}

# Each domain gets chains in proportion to its flip-flops, at least one.
set axil_chains [expr {max(1, round(double($chains) * [llength [dict get $domains axil_clk]] / $total))}]
set chain_counts [dict create clk [expr {$chains - $axil_chains}] axil_clk $axil_chains]

# ORDER
# A domain is cut into bands of equal flip-flop count from south to north, one chain a band, and
# each band is walked from west to east. A flip-flop whose D is tied high goes to the head of its
# chain, so that no chain ends on it.
set chain_index 0
set report {}
foreach clock {clk axil_clk} {
    set members [dict get $domains $clock]
    set count [dict get $chain_counts $clock]
    set by_height [lsort -integer -index 2 [lmap inst $members { list $inst {*}[center $inst] }]]
    set size [llength $by_height]
    for {set band 0} {$band < $count} {incr band} {
        set slice [lrange $by_height [expr {$band * $size / $count}] [expr {($band + 1) * $size / $count - 1}]]
        set order [lmap entry [lsort -integer -index 1 $slice] { lindex $entry 0 }]
        set heads {}
        set rest {}
        foreach inst $order {
            set source [[$inst findITerm D] getNet]
            set tied 0
            if {$source ne "NULL"} {
                foreach term [$source getITerms] {
                    if {[$term isOutputSignal] && [[$term getMTerm] getName] eq "L_HI"} {
                        set tied 1
                    }
                }
            }
            if {$tied} {
                lappend heads $inst
            } else {
                lappend rest $inst
            }
        }
        set order [concat $heads $rest]

        # STITCH
        set previous [port_net "scan_in\[$chain_index\]"]
        foreach inst $order {
            set shift_in [$inst findITerm SCD]
            $shift_in disconnect
            $shift_in connect $previous
            set previous [[$inst findITerm Q] getNet]
        }
        # scan_en gates each scan output, so that it stays at 0 in func as in the RTL.
        set out_term [$block findBTerm "scan_out\[$chain_index\]"]
        set old [$out_term getNet]
        $out_term disconnect
        if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
            foreach term [$old getITerms] {
                if {[string match sg13g2_tie* [[[$term getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$term getInst]
                }
            }
            odb::dbNet_destroy $old
        }
        set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain_index"]
        $gate setLocation {*}[center [lindex $order end]]
        $gate setPlacementStatus PLACED
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect [port_net scan_en]
        set gated [odb::dbNet_create $block "scan_out_gated_$chain_index"]
        [$gate findITerm X] connect $gated
        $out_term connect $gated
        lappend report [format "%-4d %-9s %6d  %s .. %s" $chain_index $clock [llength $order] \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
        incr chain_index
    }
}

file mkdir [file dirname $::env(STAGE_OUT)]/reports
set file [open [file dirname $::env(STAGE_OUT)]/reports/scan_chains.rpt w]
puts $file "chain domain  flops  first .. last"
puts $file [join $report \n]
close $file
puts [join $report \n]

save_stage
