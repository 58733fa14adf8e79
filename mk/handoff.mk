# HAND-OFF
# The chip's views of the final database: GDS, abstract, netlist, parasitics, constraints and a
# timing model at each corner.
HANDOFF ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,wve.gds wve.lef wve.v wve.spef wve_func.sdc wve_shift.sdc \
  wve_slow.lib wve_fast.lib)

.PHONY: handoff reset-check

$(HANDOFF)/wve.gds: $(FINAL).gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/wve.v $(HANDOFF)/wve.spef: $(HANDOFF)/wve.%: $(FINAL).odb
	mkdir -p $(@D)
	cp $(FINAL).$* $@

$(HANDOFF)/wve_%.sdc: constraints/wve_%.sdc
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/wve.lef: $(FINAL).odb $(LAYOUT_DEPS) flow/handoff_abstract.tcl
	$(call layout,flow/handoff_abstract.tcl,$<,$(HANDOFF)/wve)

# A driving cell on the clock port would be counted into every arc of the model.
$(HANDOFF_WORK)/wve_views.sdc: $(SDC_FUNC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

VIEW_ENV = CORNERS=$* CLOCK_TREE_BUILT=1 STAGE_SDC=$(HANDOFF_WORK)/wve_views.sdc

$(HANDOFF)/wve_%.lib: $(FINAL).odb $(LAYOUT_DEPS) $(HANDOFF_WORK)/wve_views.sdc flow/handoff_timing.tcl
	$(call layout,flow/handoff_timing.tcl,$<,$(HANDOFF)/wve_$*,$(VIEW_ENV))

CHECK_ENV := HANDOFF=$(HANDOFF) PORTS_DEF=$(FINAL).def

handoff: $(HANDOFF_VIEWS) flow/handoff_check.tcl
	for view in $(HANDOFF_VIEWS); do [[ -s $$view ]] || { echo "$$view: missing or empty"; exit 1; }; done
	$(call layout,flow/handoff_check.tcl,,$(HANDOFF_WORK)/handoff_check,$(CHECK_ENV))
