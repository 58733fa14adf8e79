# read_flat_spef SPEF WORK: parasitics of the flat layout in OpenROAD
#
# The layout keeps the units' slashes in its names, and OpenROAD reads a slash in a SPEF name as
# hierarchy, so about 70% of the drivers would go without parasitics. The slashes are escaped in
# the database's names and in a copy of the SPEF's name map, which then match. Drivers that load
# nothing (spare cells among them) have no wire and are not counted. Returns the number of loaded
# drivers without parasitics and fails above 1% of the nets.
proc read_flat_spef {spef work} {
    set block [ord::get_db_block]
    foreach object [concat [$block getInsts] [$block getNets]] {
        set object_name [$object getName]
        if {[string first / $object_name] >= 0} {
            $object rename [string map {/ \\/} $object_name]
        }
    }

    file mkdir $work
    set copy $work/[file rootname [file tail $spef]]_flat.spef
    set spef_in [open $spef]
    set spef_out [open $copy w]
    set in_map 0
    while {[gets $spef_in line] >= 0} {
        if {[string match {\*NAME_MAP*} $line]} {
            set in_map 1
        } elseif {$in_map && [string match {\*[A-Z]*} $line]} {
            puts $spef_out $line
            break
        } elseif {$in_map} {
            regsub -all {([^\\])/} $line {\1\\/} line
        }
        puts $spef_out $line
    }
    fcopy $spef_in $spef_out
    close $spef_in
    close $spef_out
    read_spef $copy
    file delete $copy

    set report $work/parasitic_annotation.txt
    report_parasitic_annotation -report_unannotated > $report
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    if {![regexp {Found \d+ unannotated drivers} [join $lines "\n"]]} {
        error "no parasitic annotation report in $report"
    }
    set unannotated 0
    foreach line $lines {
        if {[regexp {^ (\S+)$} $line -> pin_name]} {
            set pin [sta::find_pin $pin_name]
            if {$pin eq "NULL"} {
                incr unannotated
                continue
            }
            set net [$pin net]
            if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
                incr unannotated
            }
        }
    }
    set net_count [llength [get_nets *]]
    puts "PARASITICS $unannotated of $net_count nets without"
    if {$unannotated > 0.01 * $net_count} {
        error "$unannotated of $net_count nets have no parasitics from $spef"
    }
    return $unannotated
}
