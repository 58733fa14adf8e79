SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk
include tools/tools.mk
include tools/sim.mk

FLOW ?= build/flow
PYTHON ?= /usr/bin/python3
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
NETLIST := $(FLOW)/synth/wve.v
PLACED := $(FLOW)/3_3_place
FINAL := $(FLOW)/6_final
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_FLAGS ?=
SIGNOFF_CORES := 8
GDS_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
LAYOUT_DEPS := flow/setup.tcl flow/config.mk $(SDC_FUNC)

.PHONY: all synth floorplan place clock groute route final gds signoff signoff-quick congestion ci ci-flow flow-ci \
  check-floorplan equivalence early bench bench-runs bench-mutants model-test image clean-flow FORCE

all: place

# SYNTHESIS
# The stamp changes only with the parameters, so that make synthesizes again for another lane count.
$(FLOW)/synth/parameters: FORCE
	mkdir -p $(@D)
	echo "ALLOC_LANES=$(ALLOC_LANES)" | cmp -s - $@ || echo "ALLOC_LANES=$(ALLOC_LANES)" > $@

$(NETLIST): $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl flow/config.mk $(FLOW)/synth/parameters
	$(call synthesize,$(FLOW)/synth)
	$(PYTHON) scripts/cell_count.py $(NETLIST) | tee $(FLOW)/synth/units.rpt

synth: $(NETLIST)

# FLOORPLAN
$(FLOW)/2_1_floorplan.odb: $(NETLIST) $(LAYOUT_DEPS) flow/floorplan.tcl
	$(call layout,flow/floorplan.tcl,,$(FLOW)/2_1_floorplan)

$(FLOW)/2_2_scan.odb: $(FLOW)/2_1_floorplan.odb $(LAYOUT_DEPS) flow/scan_swap.tcl
	$(call layout,flow/scan_swap.tcl,$<,$(FLOW)/2_2_scan)

$(FLOW)/2_3_pins.odb: $(FLOW)/2_2_scan.odb $(LAYOUT_DEPS) flow/pins.tcl
	$(call layout,flow/pins.tcl,$<,$(FLOW)/2_3_pins)

$(FLOW)/2_4_grid.odb: $(FLOW)/2_3_pins.odb $(LAYOUT_DEPS) flow/grid.tcl
	$(call layout,flow/grid.tcl,$<,$(FLOW)/2_4_grid)

floorplan: $(FLOW)/2_4_grid.odb

# PLACEMENT
$(FLOW)/3_1_global.odb: $(FLOW)/2_4_grid.odb $(LAYOUT_DEPS) flow/global_place.tcl
	$(call layout,flow/global_place.tcl,$<,$(FLOW)/3_1_global)

# Spares go in after global placement, so that the timing-driven placer does not spread cells that
# carry no timing, and ahead of legalization, which fits them in with the repair buffers.
$(FLOW)/3_1_spares.odb: $(FLOW)/3_1_global.odb $(LAYOUT_DEPS) flow/spares.tcl
	$(call layout,flow/spares.tcl,$<,$(FLOW)/3_1_spares)

$(FLOW)/3_2_stitch.odb: $(FLOW)/3_1_spares.odb $(LAYOUT_DEPS) flow/scan_stitch.tcl
	$(call layout,flow/scan_stitch.tcl,$<,$(FLOW)/3_2_stitch)

$(PLACED).odb: $(FLOW)/3_2_stitch.odb $(LAYOUT_DEPS) flow/detail_place.tcl
	$(call layout,flow/detail_place.tcl,$<,$(PLACED))

place: $(PLACED).odb

# CLOCK TREE
# Stages from the tree on time the slow and fast corners together, on the router's thread count.
CORNER_ENV := CORNERS="slow fast" THREADS=$(ROUTE_THREADS)
TREE_ENV := $(CORNER_ENV) CLOCK_TREE_BUILT=1

$(FLOW)/4_1_clock.odb: $(PLACED).odb $(LAYOUT_DEPS) flow/clock.tcl
	$(call layout,flow/clock.tcl,$<,$(FLOW)/4_1_clock,$(CORNER_ENV),$(ROUTE_THREADS))
	$(PYTHON) scripts/insertion_delay.py --def $(FLOW)/4_1_clock.def --sdc $(SDC_FUNC) \
	  --limit $(INSERTION_LIMIT) --report $(FLOW)/reports/insertion_4_1_clock.rpt

$(FLOW)/4_2_shift.odb: $(FLOW)/4_1_clock.odb $(LAYOUT_DEPS) flow/shift_hold.tcl constraints/wve_shift.sdc
	$(call layout,flow/shift_hold.tcl,$<,$(FLOW)/4_2_shift,$(TREE_ENV) STAGE_SDC=constraints/wve_shift.sdc,$(ROUTE_THREADS))

clock: $(FLOW)/4_2_shift.odb

# ROUTING
$(FLOW)/5_1_groute.odb: $(FLOW)/4_2_shift.odb $(LAYOUT_DEPS) flow/global_route.tcl
	$(call layout,flow/global_route.tcl,$<,$(FLOW)/5_1_groute,$(TREE_ENV),$(ROUTE_THREADS))

$(FLOW)/5_2_route.odb: $(FLOW)/5_1_groute.odb $(LAYOUT_DEPS) flow/detail_route.tcl
	$(call layout,flow/detail_route.tcl,$<,$(FLOW)/5_2_route,$(TREE_ENV),$(ROUTE_THREADS))

groute: $(FLOW)/5_1_groute.odb

route: $(FLOW)/5_2_route.odb

# ECO AND FINAL
# The ECO stage changes the routed database only where it fails timing.
$(FLOW)/5_3_eco.odb: $(FLOW)/5_2_route.odb $(LAYOUT_DEPS) flow/eco.tcl
	$(call layout,flow/eco.tcl,$<,$(FLOW)/5_3_eco,$(TREE_ENV),$(ROUTE_THREADS))

# The repair stage routes again the nets that sign-off's routing check named, and passes the
# database on unchanged when flow/reroute_nets.txt lists none.
REROUTE_NETS ?= flow/reroute_nets.txt

$(FLOW)/5_4_repair.odb: $(FLOW)/5_3_eco.odb $(LAYOUT_DEPS) flow/route_repair.tcl $(REROUTE_NETS)
	$(call layout,flow/route_repair.tcl,$<,$(FLOW)/5_4_repair,$(TREE_ENV) REROUTE_NETS=$(REROUTE_NETS),$(ROUTE_THREADS))

$(FINAL).odb: $(FLOW)/5_4_repair.odb $(LAYOUT_DEPS) flow/final.tcl
	$(call layout,flow/final.tcl,$<,$(FINAL),$(TREE_ENV),$(ROUTE_THREADS))
	$(PYTHON) scripts/insertion_delay.py --def $(FINAL).def --sdc $(SDC_FUNC) --spef $(FINAL).spef \
	  --limit $(INSERTION_LIMIT) --report $(FLOW)/reports/insertion_final.rpt

final: $(FINAL).odb

# The merged layout is filled into the final GDS by mk/fill.mk.
$(FINAL).gds: $(FINAL).odb scripts/merge_gds.py scripts/fill_gds.py scripts/kit_fill.py mk/fill.mk
	$(PYTHON) scripts/merge_gds.py --def $(FINAL).def --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
	  --gds $(CELL_GDS) $(SRAM_GDS) --map $(GDS_MAP) --top wve --out $(MERGED_GDS) > $(FLOW)/logs/gds.log 2>&1 \
	  || { tail -20 $(FLOW)/logs/gds.log; exit 1; }
	$(call fill_gds,$(MERGED_GDS),$@)

gds: $(FINAL).gds

# SIGN-OFF
# A whole run from a clean build folder: layout to GDS, then every check in both modes.
# The project's own checks run on the same layout whatever the command's verdict, and fail the
# target on their own.
signoff: clean-flow
	$(MAKE) gds image
	status=0; \
	signoff run signoff/wve.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=$$?; \
	$(MAKE) own-checks || status=1; \
	exit $$status

signoff-quick: $(FINAL).gds
	signoff run signoff/wve.toml --only slack,electrical --out build/signoff/quick

congestion: $(PLACED).odb flow/congestion.tcl
	$(call layout,flow/congestion.tcl,$<,$(FLOW)/3_4_congestion)

# CHECKS
check-floorplan: $(PLACED).odb
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED).def --netlist $(NETLIST) \
	  --report $(FLOW)/reports/floorplan_check.rpt

equivalence: $(PLACED).odb
	$(call equivalence,$(PLACED).v)

early: $(PLACED).odb
	signoff run signoff/wve.toml -j $(SIGNOFF_CORES) --early $(PLACED).def

reset-check: $(NETLIST) scripts/reset_reach.tcl flow/setup.tcl $(SDC_FUNC)
	$(call layout,scripts/reset_reach.tcl,,$(FLOW)/reports/reset_reach)

flow-ci: $(PLACED).odb

# FUNCTION
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# The bench runs and coverage need nothing of the mutants, so the two halves run side by side.
bench: bench-runs bench-mutants

bench-runs:
	signoff run signoff/wve.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out build/signoff/bench

bench-mutants:
	signoff run signoff/wve.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/mutants

# CI
# The two halves of the function checks run beside the unit benches, the flow to placement and its
# checks, which keep their order. Each half builds its benches two at a time on four cores each,
# where one long compile of the main bench sets the pace.
ci:
	$(MAKE) -j3 --output-sync=recurse bench-runs bench-mutants ci-flow

ci-flow:
	$(MAKE) -j1 model-test xcheck unit flow-ci check-floorplan equivalence early scan-shift reset-check

# PICTURE
image: doc/layout.png

# The viewer draws cells only on a large picture, so it is reduced to 16 colours afterwards.
doc/layout.png: $(FINAL).odb scripts/layout_image.tcl scripts/png_note.py
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL).def LAYOUT_PNG=$(FLOW)/layout.png \
	  openroad -no_init -no_splash -exit scripts/layout_image.tcl > $(FLOW)/logs/image.log 2>&1 \
	  || { tail -20 $(FLOW)/logs/image.log; exit 1; }
	convert $(FLOW)/layout.png -resize 800x -colors 16 PNG8:$@
	$(PYTHON) scripts/png_note.py $@ "generated by make image with scripts/layout_image.tcl"

clean-flow:
	rm -rf $(FLOW)

FORCE:

# Hand-off views, the GDS fill and the project's own checks
include $(sort $(wildcard mk/*.mk))
