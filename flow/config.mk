# KIT
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export TECH_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
export CELL_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export SRAM_LEF := $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
export CELL_LIB_SLOW := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_LIB_SLOW := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
export SRAM_MASTER := RM_IHPSG13_1P_1024x64_c2_bm_bist
export SITE := CoreSite

# RUN
export THREADS := 6
export SDC_FUNC := constraints/wve_func.sdc

# SYNTHESIS
export ALLOC_LANES ?= 3
# Scan twins come in after the floorplan, and the clock gates are instantiated by hand.
export DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp

# FLOORPLAN
export UTILIZATION := 46
export ASPECT := 1.3
export CORE_MARGIN := 10
# A frozen outline as "width height" of the die in um; empty sizes the die from the netlist.
export DIE_SIZE ?=
export MAX_PLACED_UTILIZATION := 60
export SRAM_HALO := 20
export JUNCTION_CHANNEL := 80

# PINS
export PIN_LAYER_H := Metal3
export PIN_LAYER_V := Metal4

# ROUTING LAYERS
export SIGNAL_LAYERS := Metal2-Metal5
export CLOCK_LAYERS := Metal2-Metal5

# POWER GRID
export RAIL_WIDTH := 0.44
export TOP_STRAP_WIDTH := 2.2
export TOP_STRAP_PITCH := 60.0
export SRAM_STRAP_WIDTH := 4.0
# Four pitches of the SRAM's supply bars.
export SRAM_STRAP_PITCH := 44.96

# PLACEMENT
export PLACE_DENSITY := 0.60
export TIMING_DRIVEN := 1

# CLOCK TREE
export CLOCK_ROOT_BUFFER := sg13g2_buf_16
export CLOCK_BUFFERS := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_CLUSTER_SIZE := 8
export CLOCK_CLUSTER_DIAMETER := 60
export HOLD_MARGIN := 0.1

# GLOBAL ROUTE
# Metal2 takes most of the pin access, so it keeps the largest reserve.
export ROUTE_ADJUSTMENTS := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15

# SCAN
export SCAN_CHAINS := 16
