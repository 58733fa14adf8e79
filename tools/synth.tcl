set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# The slow corner is read first because the first library sets the units.
read_liberty $::env(CELL_LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
read_lef -library $::env(SRAM_LEF)
set_dont_use $::env(DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS AND HIERARCHY
# Registers stay one for one with the RTL and never hold a complement, so that the sign-off check
# against the RTL and the scan swap can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# DESIGN
read_rtl -top wve -parameter ALLOC_LANES=$::env(ALLOC_LANES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

synthesize -stages $out/stages

# REPORTS AND NETLIST
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/wve.v
write_reference -findings $out/findings.txt $out/reference.v
