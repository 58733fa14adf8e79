# JUNCTION CHANNELS
# A junction channel is a placement blockage cut away at the few cells that are fixed inside it.

# blockage_at X Y: the blockage that holds the point, or an empty string
proc blockage_at {x y} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        set box [$blockage getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            return $blockage
        }
    }
    return ""
}

# carve INST: every blockage under the fixed cell is replaced by the pieces around its box
proc carve {inst} {
    set block [ord::get_db_block]
    set cell [$inst getBBox]
    lassign [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]] cx0 cy0 cx1 cy1
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
            continue
        }
        odb::dbBlockage_destroy $blockage
        set band_y0 [expr {max($y0, $cy0)}]
        set band_y1 [expr {min($y1, $cy1)}]
        foreach piece [list \
            [list $x0 $y0 $x1 $band_y0] \
            [list $x0 $band_y1 $x1 $y1] \
            [list $x0 $band_y0 [expr {max($x0, $cx0)}] $band_y1] \
            [list [expr {min($x1, $cx1)}] $band_y0 $x1 $band_y1]] {
            lassign $piece px0 py0 px1 py1
            if {$px1 > $px0 && $py1 > $py0} {
                odb::dbBlockage_create $block $px0 $py0 $px1 $py1
            }
        }
    }
}
