# A model written with several corners loaded can take another corner's delays, so each one is
# written in a session of its own with its corner alone.
if {[llength $::env(CORNERS)] != 1} {
    error "a timing view needs exactly one corner in CORNERS, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)

source flow/setup.tcl

# PARASITICS
read_spef -corner $corner [file rootname $::env(STAGE_IN)].spef

# TIMING MODEL
report_checks -path_delay min_max -scenes $corner -format slack_only
write_timing_model -corner $corner -library_name wve_$corner -cell_name wve $::env(STAGE_OUT).lib
