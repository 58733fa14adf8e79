source flow/setup.tcl

# TOPMETAL1 SUPPLY PINS
# The TopMetal1 straps are the block's VDD and VSS pins. They and their vias are taken out of this
# session's grid, never saved, so that the abstract closes only Metal1 to Metal5 and the chip can
# land its TopMetal2 vias on the pins.
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layers [list [$via getBottomLayer] [$via getTopLayer]]
            } else {
                set layers [list [$box getTechLayer]]
            }
            if {$top_metal in $layers} {
                odb::dbSBox_destroy $box
            }
        }
    }
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT).lef
