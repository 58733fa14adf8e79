# KIT
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export TECH_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
export CELL_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export SRAM_LEF := $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
export CELL_LIB_SLOW := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_LIB_SLOW := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
export CELL_LIB_TYPICAL := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export SRAM_LIB_TYPICAL := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
# The SRAM's fast view is characterized at -55 C, the cells' at -40 C.
export CELL_LIB_FAST := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAM_LIB_FAST := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib
export CELL_GDS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export SRAM_GDS := $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds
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
# The outline was sized from the first full netlist and is frozen with the RTL. Empty sizes
# the die from the netlist again.
export DIE_SIZE ?= 3000.96 2309.58
export MAX_PLACED_UTILIZATION := 60
export SRAM_HALO := 20
# Width of the read registers beside a turned SRAM (the scan flip-flop), for the ties beyond them.
export READ_COLUMN := 16.8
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
# Constant SRAM inputs share a tie cell with at most 7 neighbouring pins within 100 um.
export SRAM_TIE_FANOUT := 8
export SRAM_TIE_SPAN := 100

# SPARES
# 48 groups of 12 cells on a 9 by 8 grid, 10,973 um2 with their ties (0.9% of the routed cell
# area), so that the cell area with spares stays under its goal.
export SPARE_PREFIX := spare
export SPARE_GRID := 9 8
export SPARE_CELLS := sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 \
  sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_a21oi_1 sg13g2_buf_2 sg13g2_dfrbp_1 sg13g2_dfrbp_1
export SPARE_TIE_FANOUT := 8
# Every part of the rows must have a group within this distance (um). The corners of the middle
# openings, whose grid points fall outside the rows, are the farthest, at about 290 um.
export SPARE_REACH := 300

# CLOCK TREE
export CLOCK_ROOT_BUFFER := sg13g2_buf_16
export CLOCK_BUFFERS := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_CLUSTER_SIZE := 8
export CLOCK_CLUSTER_DIAMETER := 60
# Hold into the SRAM inputs needs the margin at both corners.
export HOLD_MARGIN := 0.1
export INSERTION_LIMIT := 2.7
export SRAM_CLOCK_LEAD := 0.5
# Delays the root of axil_clk to the insertion of clk.
export CLOCK_BALANCE_BUFFER := sg13g2_buf_4

# GLOBAL ROUTE
# Metal2 takes most of the pin access, so it keeps the largest reserve.
export ROUTE_ADJUSTMENTS := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15

# SCAN
export SCAN_CHAINS := 16

# ROUTING
# Repair on routed wires keeps these shares of the slew and load limits, in percent.
export SLEW_MARGIN := 20
export CAP_MARGIN := 20
export ROUTE_THREADS := 8
export ROUTE_BOTTOM := Metal1
export ROUTE_TOP := Metal5
export RC_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export ANTENNA_CELL := sg13g2_antennanp
# Diodes go on nets above 70% of an antenna limit.
export ANTENNA_MARGIN := 30
