# PARASITICS FOR TIMING
# The router loads extracted parasitics straight into its timer with -for_timing, where plain
# OpenROAD would write and read a SPEF.
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}
