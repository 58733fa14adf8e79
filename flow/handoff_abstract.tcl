source flow/setup.tcl

# TOPMETAL1 SUPPLY PINS
# The TopMetal1 straps are the block's VDD and VSS pins. They and their vias are taken out of this
# session's grid, never saved, or the abstract would close TopMetal1 over the pins as well. The
# writer can only close a layer whole or copy its shapes, so the TopMetal1 obstruction outside the
# pins is added to the written LEF afterwards.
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
