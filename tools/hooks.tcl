# PARASITICS FOR TIMING
# The router loads extracted parasitics straight into its timer with -for_timing, where plain
# OpenROAD would write and read a SPEF.
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

# HOLD REPAIR
# The router's hold repair also pads ends that already meet the margin, about 230 cells at global
# route alone. With -hold_missed_only it pads only the ends under the margin.
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
