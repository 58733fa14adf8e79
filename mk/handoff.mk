# HAND-OFF
# The chip's views of the final database: GDS, abstract, netlist, parasitics, constraints and a
# timing model at each corner, with the measured figures beside them.
HANDOFF ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_THREADS ?= 3
HANDOFF_CONSTRAINTS := $(foreach mode,func shift,$(HANDOFF)/wve_$(mode).sdc $(HANDOFF)/wve_$(mode)_fast.sdc)
HANDOFF_PORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(HANDOFF_WORK)/wve_$(mode)_$(corner)_ports.txt))
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,wve.gds wve.lef wve.v wve.spef wve_slow.lib wve_fast.lib) $(HANDOFF_CONSTRAINTS)
DECISION_DEADLINE := 32

.PHONY: handoff reset-check

$(HANDOFF)/% $(HANDOFF_WORK)/%: THREADS = $(HANDOFF_THREADS)

# The hand-off sessions log into the work folder, so that the layout's own logs stay as the flow
# left them. The setting is private because a prerequisite rebuilt in the layout folder must log
# and report there.
$(HANDOFF)/% $(HANDOFF_WORK)/%: private FLOW = $(HANDOFF_WORK)

$(HANDOFF)/wve.gds: $(FINAL).gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/wve.v $(HANDOFF)/wve.spef: $(HANDOFF)/wve.%: $(FINAL).odb
	mkdir -p $(@D)
	cp $(FINAL).$* $@

# CONSTRAINTS
# The committed constraints take their port budgets from the sign-off command's procedures, which
# the chip does not have. The hand-off copies hold them as plain numbers, one file for each mode
# and corner, and the committed port times at that corner go to a table for the check. The slow
# corner's files keep the names without a corner, which the model rules and the integration notes
# use.
SDC_INPUTS := $(FINAL).odb $(LAYOUT_DEPS) scripts/handoff_sdc.tcl scripts/handoff_procs.tcl

# resolve_sdc MODE,CORNER,SDC: one session with that corner alone
define resolve_sdc
mkdir -p $(HANDOFF)
$(call layout,scripts/handoff_sdc.tcl,$(FINAL).odb,$(HANDOFF_WORK)/wve_$(1)_$(2)_sdc,MODE=$(1) CORNER=$(2) \
  STAGE_SDC=constraints/wve_$(1).sdc HANDOFF_SDC=$(3) PORT_TIMES=$(HANDOFF_WORK)/wve_$(1)_$(2)_ports.txt)
endef

$(HANDOFF)/wve_%.sdc $(HANDOFF_WORK)/wve_%_slow_ports.txt: constraints/wve_%.sdc $(SDC_INPUTS)
	$(call resolve_sdc,$*,slow,$(HANDOFF)/wve_$*.sdc)

$(HANDOFF)/wve_%_fast.sdc $(HANDOFF_WORK)/wve_%_fast_ports.txt: constraints/wve_%.sdc $(SDC_INPUTS)
	$(call resolve_sdc,$*,fast,$(HANDOFF)/wve_$*_fast.sdc)

$(HANDOFF)/wve.lef: $(FINAL).odb $(LAYOUT_DEPS) flow/handoff_abstract.tcl scripts/obstruct_top_metal.py \
    scripts/check_abstract_obstructions.py scripts/read_abstract.tcl scripts/check_abstract_antennas.py
	$(call layout,flow/handoff_abstract.tcl,$<,$(HANDOFF_WORK)/wve_session)
	mkdir -p $(@D)
	$(PYTHON) scripts/obstruct_top_metal.py --abstract $(HANDOFF_WORK)/wve_session.lef --tech-lef $(TECH_LEF) --out $@
	$(PYTHON) scripts/check_abstract_obstructions.py --abstract $@ --tech-lef $(TECH_LEF) \
	  --report $(HANDOFF_WORK)/abstract_obstructions.rpt
	ABSTRACT_LEF=$@ MACRO=wve KEEP_OUT_LAYER=TopMetal1 openroad -no_init -no_splash -threads 1 \
	  -exit scripts/read_abstract.tcl > $(HANDOFF_WORK)/logs/abstract_read.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/logs/abstract_read.log; exit 1; }
	if grep -E '^\[(ERROR|WARNING)' $(HANDOFF_WORK)/logs/abstract_read.log; then exit 1; fi
	$(PYTHON) scripts/check_abstract_antennas.py --abstract $@ --def $(FINAL).def --lef $(CELL_LEF) $(SRAM_LEF) \
	  --report $(HANDOFF_WORK)/abstract_antennas.rpt

# TIMING MODELS
# A driving cell on the clock port would be counted into every arc of the model.
$(HANDOFF_WORK)/wve_views.sdc: $(SDC_FUNC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

VIEW_ENV = CORNERS=$* CLOCK_TREE_BUILT=1 STAGE_SDC=$(HANDOFF_WORK)/wve_views.sdc

$(HANDOFF)/wve_%.lib: $(FINAL).odb $(LAYOUT_DEPS) $(HANDOFF_WORK)/wve_views.sdc flow/handoff_timing.tcl
	$(call layout,flow/handoff_timing.tcl,$<,$(HANDOFF)/wve_$*,$(VIEW_ENV))

# Port timing of each model against the flat netlist with its parasitics, one corner a session.
MODEL_INPUTS := $(addprefix $(HANDOFF)/,wve.v wve.spef wve_func.sdc) scripts/model_ports.tcl \
  scripts/handoff_procs.tcl
PORTS_ENV = HANDOFF=$(HANDOFF) CORNER=$* PORT_TIMES=$@

$(HANDOFF_WORK)/ports_flat_%.txt: $(MODEL_INPUTS)
	$(call layout,scripts/model_ports.tcl,,$(HANDOFF_WORK)/ports_flat_$*,$(PORTS_ENV) VIEW=flat)

$(HANDOFF_WORK)/ports_model_%.txt: $(HANDOFF)/wve_%.lib $(MODEL_INPUTS)
	$(call layout,scripts/model_ports.tcl,,$(HANDOFF_WORK)/ports_model_$*,$(PORTS_ENV) VIEW=model)

$(HANDOFF_WORK)/models.rst: $(foreach corner,slow fast,$(foreach view,flat model, \
    $(HANDOFF_WORK)/ports_$(view)_$(corner).txt)) scripts/compare_models.py
	$(PYTHON) scripts/compare_models.py --folder $(HANDOFF_WORK) --corners slow fast --table $@

# CHECK
CHECK_ENV := HANDOFF=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) PORTS_DEF=$(FINAL).def

$(HANDOFF_WORK)/handoff_check.rpt: $(HANDOFF_VIEWS) $(HANDOFF_PORTS) flow/handoff_check.tcl scripts/handoff_procs.tcl
	for view in $(HANDOFF_VIEWS); do [[ -s $$view ]] || { echo "$$view: missing or empty"; exit 1; }; done
	$(call layout,flow/handoff_check.tcl,,$(HANDOFF_WORK)/handoff_check,$(CHECK_ENV) CHECK_REPORT=$@)
	cat $@

# MEASURED FIGURES
# The workload runs come from the simulator's rules, and the insertion delays from the final stage.
INSERTION_REPORT ?= $(FLOW)/reports/insertion_final.rpt
FIGURES_INPUTS := $(HANDOFF_WORK)/workload_rtl.log $(HANDOFF_WORK)/workload_final.log $(INSERTION_REPORT)

$(HANDOFF_WORK)/workload_final.log: $(HANDOFF)/wve.v
$(HANDOFF_WORK)/workload_final.log: WORKLOAD_NETLIST = $(HANDOFF)/wve.v

$(HANDOFF)/wve_figures.txt: $(FIGURES_INPUTS) scripts/handoff_report.py
	$(PYTHON) scripts/handoff_report.py --rtl-log $(word 1,$^) --final-log $(word 2,$^) \
	  --insertion $(word 3,$^) --insertion-limit $(INSERTION_LIMIT) --deadline $(DECISION_DEADLINE) \
	  --report $@ --table $(HANDOFF_WORK)/wve_figures.rst

handoff: $(HANDOFF_WORK)/handoff_check.rpt $(HANDOFF_WORK)/models.rst $(HANDOFF)/wve_figures.txt
	@echo "views and figures in $(HANDOFF), check and model tables in $(HANDOFF_WORK)"
