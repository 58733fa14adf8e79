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
