source flow/setup.tcl

# GLOBAL PLACEMENT
set options [list -density $::env(PLACE_DENSITY)]
if {$::env(TIMING_DRIVEN)} {
    lappend options -timing_driven
}
global_placement {*}$options

# SRAM READ REGISTERS
# The read leaves about 0.64 ns for the A_DOUT wire (block specification, section SRAM read), and
# the upper bits that only the self-test compares have no logic of their own to pull their
# registers toward the pins. Every register that an A_DOUT pin drives is moved opposite its pin,
# just outside the halo, and legalization fits it in.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu [expr {$::env(SRAM_HALO) + 1.0}]]
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
        continue
    }
    set box [$inst getBBox]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {![string match A_DOUT* [[$term getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        lassign [$term getAvgXY] found x y
        set edges [list \
            [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $reach}] $y west] \
            [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $reach}] $y east] \
            [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $reach}] south] \
            [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $reach}] north]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] distance target_x target_y side
        foreach load [$net getITerms] {
            set register [$load getInst]
            if {$register eq $inst || ![$load isInputSignal] || ![[$register getMaster] isSequential]} {
                continue
            }
            set width [[$register getMaster] getWidth]
            set height [[$register getMaster] getHeight]
            switch $side {
                west { set location [list [expr {$target_x - $width}] $target_y] }
                south { set location [list $target_x [expr {$target_y - $height}]] }
                default { set location [list $target_x $target_y] }
            }
            $register setLocation {*}$location
            incr moved
        }
    }
}
puts "SRAM read-data registers moved beside their pins: $moved"

# CONSTRAINT CHECK
check_setup -unconstrained_endpoints -verbose

# TIMING
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min

save_stage
