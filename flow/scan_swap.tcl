source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN TWINS
set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Each flip-flop is rebuilt as its twin under the same name. Until the chains are stitched after
# global placement, it shifts its own output, so no scan input floats.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
            dict set nets [[$term getMTerm] getName] [$term getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    if {![dict exists $nets Q]} {
        dict set nets Q [odb::dbNet_create $block "${name}_scan_q"]
        [$twin findITerm Q] connect [dict get $nets Q]
    }
    [$twin findITerm SCD] connect [dict get $nets Q]
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    if {[dict exists $twins [[$inst getMaster] getName]]} {
        incr plain
    }
}
puts "scan flip-flops: $swapped swapped, $plain plain left"
if {$swapped == 0 || $plain > 0} {
    error "scan swap incomplete"
}

save_stage
