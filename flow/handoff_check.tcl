set views $::env(HANDOFF)
set faults {}

# ABSTRACT
read_lef $::env(TECH_LEF)
read_lef -library $views/wve.lef
set master [[ord::get_db] findMaster wve]
set lef_pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]

set def_pins {}
set stream [open $::env(PORTS_DEF)]
while {[gets $stream line] >= 0} {
    if {[string match "END PINS*" $line]} break
    if {[regexp {^\s*- (\S+) \+ NET } $line -> name]} {
        lappend def_pins $name
    }
}
close $stream
set def_pins [lsort $def_pins]

puts "abstract: [llength $lef_pins] pins, DEF: [llength $def_pins] ports"
if {$lef_pins ne $def_pins} {
    foreach name $def_pins {
        if {$name ni $lef_pins} { lappend faults "port $name of the DEF is not a pin of the abstract" }
    }
    foreach name $lef_pins {
        if {$name ni $def_pins} { lappend faults "pin $name of the abstract is not a port of the DEF" }
    }
}

set closed [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
puts "obstructions: $closed"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {$layer ni $closed} { lappend faults "the abstract leaves $layer open" }
}
foreach supply {VDD VSS} {
    set layers {}
    foreach mpin [[$master findMTerm $supply] getMPins] {
        foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
    }
    puts "$supply: [lsort -unique $layers]"
    if {"TopMetal1" ni $layers} { lappend faults "$supply has no TopMetal1 pin" }
}

# TIMING VIEWS
# Both models are read into one harness, so that a clock-to-output arc can be compared across
# the corners. A fast view that is no faster than the slow one was written with both corners
# loaded.
define_corners slow fast
foreach corner {slow fast} {
    read_liberty -corner $corner $views/wve_$corner.lib
}

set harness [file dirname $::env(STAGE_OUT)]/wve_harness.v
set stream [open $harness w]
puts $stream "module wve_harness (clk, m_cs_tvalid);"
puts $stream "  input clk;"
puts $stream "  output m_cs_tvalid;"
puts $stream "  wve u_block (.clk(clk), .m_cs_tvalid(m_cs_tvalid));"
puts $stream "endmodule"
close $stream
read_verilog $harness
link_design wve_harness

create_clock -name clk -period 8.9787 [get_ports clk]
set_output_delay 0 -clock clk [get_ports m_cs_tvalid]

foreach corner {slow fast} {
    with_output_to_variable report {
        report_checks -to [get_ports m_cs_tvalid] -scenes $corner -path_delay max -digits 4
    }
    if {![regexp {\s(-?[0-9.]+)\s+-?[0-9.]+ [\^v] u_block/m_cs_tvalid \(wve\)} $report -> arc($corner)]} {
        lappend faults "the $corner view has no arc from clk to m_cs_tvalid"
        set arc($corner) ""
    }
}
puts "clk to m_cs_tvalid: slow $arc(slow) ns, fast $arc(fast) ns"
if {$arc(slow) ne "" && $arc(fast) ne "" && $arc(fast) >= $arc(slow)} {
    lappend faults "the fast view's clk to m_cs_tvalid is not below the slow view's: corners mixed"
}

# RESULT
foreach fault $faults {
    puts "FAULT: $fault"
}
if {[llength $faults]} {
    puts "hand-off views: FAIL"
    exit 1
}
puts "hand-off views: PASS"
