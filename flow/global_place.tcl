source flow/setup.tcl
source flow/channels.tcl

# PLACES BESIDE SRAM PINS
# pin_target BOX TERM REACH: the point REACH outside the macro edge nearest the pin, opposite it
proc pin_target {box term reach} {
    lassign [$term getAvgXY] found x y
    set edges [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $reach}] $y west] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $reach}] $y east] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $reach}] south] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $reach}] north]]
    lrange [lindex [lsort -integer -index 0 $edges] 0] 1 3
}

# beside INST TARGET: the cell's lower left corner for its near edge on the target, centred on it
proc beside {inst target} {
    lassign $target x y side
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    switch $side {
        west { list [expr {$x - $width}] [expr {$y - $height / 2}] }
        east { list $x [expr {$y - $height / 2}] }
        south { list [expr {$x - $width / 2}] [expr {$y - $height}] }
        north { list [expr {$x - $width / 2}] $y }
    }
}

set block [ord::get_db_block]
set reach [ord::microns_to_dbu [expr {$::env(SRAM_HALO) + 1.0}]]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
        lappend srams $inst
    }
}

# ROW SPACE
# The cells that must stay beside the SRAM pins are fitted here into the free sites nearest
# their places, with the cells of global placement left out of the count, and most are made FIRM
# so that later legalizations place other cells around them. Left to legalization, the command
# registers were pushed up to 65 um out by each other and by the read registers, and later by
# the hold cells and pin diodes that go in at the same pins.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set rows {}
set taken [dict create]
set fitted [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set index 0
    foreach row $rows {
        lassign $row x0 y0
        if {$y0 < [$box yMax] && $y0 + $row_height > [$box yMin]} {
            dict lappend taken $index [list [$box xMin] [$box xMax]]
        }
        incr index
    }
}

# free_site INST LOCATION [SPANS]: cost, x, y, orientation and row of the free sites nearest
# LOCATION, outside the spans taken in that dictionary
proc free_site {inst location {spans taken}} {
    upvar #0 $spans taken
    lassign $location x y
    set width [[$inst getMaster] getWidth]
    set best {}
    set index -1
    foreach row $::rows {
        incr index
        lassign $row x0 y0 x1 orient
        set rise [expr {abs($y0 - $y)}]
        if {$best ne "" && $rise >= [lindex $best 0]} {
            continue
        }
        set spans {}
        if {[dict exists $taken $index]} {
            set spans [lsort -integer -index 0 [dict get $taken $index]]
        }
        lappend spans [list $x1 $x1]
        set start $x0
        foreach span $spans {
            lassign $span span_x0 span_x1
            set end [expr {min($span_x0, $x1)}]
            set low [expr {$x0 + (($start - $x0 + $::site_width - 1) / $::site_width) * $::site_width}]
            set high [expr {$x0 + (($end - $width - $x0) / $::site_width) * $::site_width}]
            if {$end - $width >= $x0 && $low <= $high} {
                set site_x [expr {$x0 + (($x - $x0 + $::site_width / 2) / $::site_width) * $::site_width}]
                set site_x [expr {min(max($site_x, $low), $high)}]
                set cost [expr {$rise + abs($site_x - $x)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $site_x $y0 $orient $index]
                }
            }
            set start [expr {max($start, $span_x1)}]
            if {$start >= $x1} {
                break
            }
        }
    }
    if {$best eq ""} {
        error "no free sites for [$inst getName]"
    }
    return $best
}

proc fit {inst location {spans taken}} {
    lassign [free_site $inst $location $spans] cost x y orient index
    $inst setOrient $orient
    $inst setLocation $x $y
    set span [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
    dict lappend ::taken $index $span
    dict lappend ::fitted $index $span
}

# SRAM READ REGISTERS
# The read leaves about 0.64 ns for the A_DOUT wire (block specification, section SRAM read), and
# nothing may stand between the pin and its register. Each read register is fitted opposite its
# pin, just outside the halo, before global placement and kept there. Left to timing-driven
# placement, the registers of the pins that face a junction channel went up to 400 um away, and
# the placement's repair then put a buffer on the longest A_DOUT nets. The nets are kept from
# repair from here on.
set reads {}
foreach inst $srams {
    set box [$inst getBBox]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {![string match A_DOUT* [[$term getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        $net setDoNotTouch 1
        set loads {}
        foreach load [$net getITerms] {
            if {[$load getInst] ne $inst} {
                lappend loads [$load getInst]
            }
        }
        set cell [lindex $loads 0]
        if {[llength $loads] != 1 || ![[$cell getMaster] isSequential]} {
            error "[$inst getName] [[$term getMTerm] getName] drives [llength $loads] cells, not one register"
        }
        set target [pin_target $box $term $reach]
        set location [beside $cell $target]
        set channel [blockage_at {*}[lrange $target 0 1]]
        set spans [expr {$channel eq "" ? "taken" : "fitted"}]
        lappend reads [list [lindex [free_site $cell $location $spans] 0] $cell $location $spans $channel]
    }
}

# The registers farthest from free rows go first.
set channel_cells {}
foreach read [lsort -integer -decreasing -index 0 $reads] {
    lassign $read cost cell location spans channel
    fit $cell $location $spans
    $cell setPlacementStatus FIRM
    if {$channel ne ""} {
        lappend channel_cells $cell
    }
}
puts "SRAM read registers fitted beside their pins: [llength $reads], [llength $channel_cells] of them in junction channels"

# JUNCTION CHANNELS
# A channel stays a placement blockage except at the read registers fitted into it, so that no
# other cell is placed there and its tracks stay free for the pins.
foreach cell $channel_cells {
    carve $cell
}

# GLOBAL PLACEMENT
set options [list -density $::env(PLACE_DENSITY)]
if {$::env(TIMING_DRIVEN)} {
    lappend options -timing_driven
}
global_placement {*}$options

# SELF-TEST COMMAND REGISTERS
# The command registers are placed by the wide command bus from the self-test controller, up to
# about 500 um from the SRAM they drive. They reach the A_BIST pins directly, through the
# test_mode gate, or (the two data registers) through the buffer trees that timing-driven
# placement grows to their 32 pins each. Each register and each cell between it and the pins
# goes opposite the pin that lies nearest the middle of the pins it drives, just outside the
# halo. Moving the registers alone would leave the gates and trees where the registers were, and
# the command would run out and back.
proc command_paths {net depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $depth == 0} {
        return {}
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
        return [list [list $inst]]
    }
    set paths {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            foreach path [command_paths [$term getNet] [expr {$depth - 1}]] {
                lappend paths [linsert $path end $inst]
            }
        }
    }
    return $paths
}

set commands {}
set between {}
foreach inst $srams {
    set box [$inst getBBox]
    set driven [dict create]
    foreach term [$inst getITerms] {
        set name [[$term getMTerm] getName]
        if {![string match A_BIST_* $name] || $name eq "A_BIST_CLK" || [$term getNet] eq "NULL"} {
            continue
        }
        foreach path [command_paths [$term getNet] 10] {
            foreach cell $path {
                dict lappend driven $cell $term
            }
        }
    }
    set count 0
    dict for {cell terms} $driven {
        set terms [lsort -unique $terms]
        set sum_x 0
        set sum_y 0
        foreach term $terms {
            lassign [$term getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set middle_x [expr {$sum_x / [llength $terms]}]
        set middle_y [expr {$sum_y / [llength $terms]}]
        set nearest {}
        foreach term $terms {
            lassign [$term getAvgXY] found x y
            lappend nearest [list [expr {abs($x - $middle_x) + abs($y - $middle_y)}] $term]
        }
        set target [pin_target $box [lindex [lsort -integer -index 0 $nearest] 0 1] $reach]
        set place [list [expr {[lindex $target 0] + [lindex $target 1]}] $cell [beside $cell $target]]
        if {[[$cell getMaster] isSequential]} {
            lappend commands $place
            incr count
        } else {
            lappend between $place
        }
    }
    if {$count == 0} {
        error "[$inst getName]: no register found behind the A_BIST pins"
    }
}

# FITTING
# The command registers go first, each SRAM's in the order of its pins, into the rows that the
# read registers left. The cells between the command registers and their pins come last and are
# not made FIRM.
foreach place [lsort -integer -index 0 $commands] {
    lassign $place position cell location
    fit $cell $location
    $cell setPlacementStatus FIRM
}
foreach place [lsort -integer -index 0 $between] {
    lassign $place position cell location
    fit $cell $location
}
puts "SRAM self-test command registers fitted beside their pins: [llength $commands], with [llength $between] cells between them and the pins"

# CONSTRAINT CHECK
check_setup -unconstrained_endpoints -verbose

# TIMING
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min

save_stage
