read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT_LEF)

set master [[ord::get_db] findMaster $::env(MACRO)]
if {$master eq "NULL"} {
    puts "ERROR: no macro $::env(MACRO) in $::env(ABSTRACT_LEF)"
    exit 1
}
set layer [[ord::get_db_tech] findLayer $::env(KEEP_OUT_LAYER)]
set spacing [$layer getSpacing]

# OBSTRUCTIONS BY LAYER
set counts [dict create]
set obstructions {}
foreach box [$master getObstructions] {
    dict incr counts [[$box getTechLayer] getName]
    if {[$box getTechLayer] eq $layer} {
        lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# PIN SHAPES ON THE KEEP-OUT LAYER
set pins {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $layer} {
                lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# CLEARANCE
# Measured as the DRC deck does, corner to corner where the shapes are offset in both directions.
set faults 0
foreach obstruction $obstructions {
    lassign $obstruction left bottom right top
    foreach pin $pins {
        lassign $pin pin_left pin_bottom pin_right pin_top
        set dx [expr {max(0, $pin_left - $right, $left - $pin_right)}]
        set dy [expr {max(0, $pin_bottom - $top, $bottom - $pin_top)}]
        if {$dx * $dx + $dy * $dy < $spacing * $spacing} {
            puts "ERROR: obstruction $obstruction is closer than $spacing to pin $pin"
            incr faults
        }
    }
}

puts "abstract read: [llength [$master getMTerms]] pins, [llength $pins] pin shapes on\
    [$layer getName], spacing $spacing and width [$layer getWidth] database units"
puts "obstructions: $counts"
if {$faults > 0 || [llength $obstructions] == 0 || [llength $pins] == 0} {
    puts "ERROR: $faults clearance faults, [llength $obstructions] obstructions, [llength $pins] pin shapes"
    exit 1
}
