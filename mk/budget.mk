# UNIT BUDGET
# Cells, area and hold multiplexers of each unit in the synthesized netlist, and the power of each
# unit on the workload from the sign-off's per-instance table of the last whole run.
POWER_TABLE ?= $(SIGNOFF_OUT)/power/instances.tsv

.PHONY: budget

budget: $(NETLIST) scripts/unit_budget.py scripts/cell_count.py
	test -s $(POWER_TABLE) || { echo "budget: $(POWER_TABLE) is missing (make signoff)"; exit 1; }
	mkdir -p $(FLOW)/reports
	$(PYTHON) scripts/unit_budget.py --netlist $(NETLIST) --lib $(CELL_LIB_TYPICAL) \
	  --power $(POWER_TABLE) > $(FLOW)/reports/unit_budget.rpt
	cat $(FLOW)/reports/unit_budget.rpt

# Slack of every clock gate's enable pin on the final layout: setup at the slow corner, hold at
# the fast one, each in a session of its own.
.PHONY: gate-slack

gate-slack: $(FINAL).def $(FINAL).spef scripts/gate_enable_slack.tcl
	mkdir -p $(FLOW)/reports
	for corner in slow fast; do \
	  CORNER=$$corner LAYOUT_DEF=$(FINAL).def LAYOUT_SDC=$(SDC_FUNC) LAYOUT_SPEF=$(FINAL).spef \
	    openroad -no_init -no_splash -threads 1 -exit scripts/gate_enable_slack.tcl; \
	done > $(FLOW)/reports/gate_slack.rpt
	grep -E '^(GATES|SLACK|UNTIMED)' $(FLOW)/reports/gate_slack.rpt
