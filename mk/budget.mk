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
	    PARASITICS_WORK=$(FLOW)/reports/gate_slack_$$corner \
	    openroad -no_init -no_splash -threads 1 -exit scripts/gate_enable_slack.tcl; \
	done > $(FLOW)/reports/gate_slack.rpt
	grep -E '^(GATES|SLACK|UNTIMED)' $(FLOW)/reports/gate_slack.rpt

# Slack of every timed A_BIST input of the SRAMs on the final layout, both kinds at each corner,
# each corner in a session of its own.
.PHONY: bist-slack read-paths

bist-slack: $(FINAL).def $(FINAL).spef scripts/bist_slack.tcl
	mkdir -p $(FLOW)/reports
	for corner in slow fast; do \
	  CORNER=$$corner LAYOUT_DEF=$(FINAL).def LAYOUT_SDC=$(SDC_FUNC) LAYOUT_SPEF=$(FINAL).spef \
	    PARASITICS_WORK=$(FLOW)/reports/bist_slack_$$corner \
	    openroad -no_init -no_splash -threads 1 -exit scripts/bist_slack.tcl || exit 1; \
	done > $(FLOW)/reports/bist_slack.rpt
	grep -E '^(BIST|UNTIMED)' $(FLOW)/reports/bist_slack.rpt

# SRAM READ PATHS
# Load, wire and slack of every A_DOUT net, and the cells in front of the SRAM inputs, one corner
# a session (block specification, section SRAM read). A net with another cell than its register
# fails the run. The parasitics are the flow's extraction, or with READ_SPEF_DIR the sign-off's
# own, one SPEF a corner named CORNER_*.spef (slow with maximum RC, fast with minimum RC).
READ_SPEF_DIR ?=

read-paths: $(FINAL).def $(FINAL).spef scripts/read_paths.tcl
	mkdir -p $(FLOW)/reports
	status=0; \
	( for corner in slow fast; do \
	  spef=$(FINAL).spef; \
	  if [ -n "$(READ_SPEF_DIR)" ]; then \
	    set -- $(READ_SPEF_DIR)/$${corner}_*.spef; \
	    if [ $$# != 1 ] || [ ! -s "$$1" ]; then \
	      echo "Error: no single $$corner SPEF in $(READ_SPEF_DIR)"; exit 1; \
	    fi; \
	    spef=$$1; \
	  fi; \
	  echo "SPEF $$corner $$spef"; \
	  CORNER=$$corner LAYOUT_DEF=$(FINAL).def LAYOUT_SDC=$(SDC_FUNC) LAYOUT_SPEF=$$spef \
	    PARASITICS_WORK=$(FLOW)/reports/read_paths_$$corner \
	    openroad -no_init -no_splash -threads 1 -exit scripts/read_paths.tcl || exit 1; \
	done ) > $(FLOW)/reports/read_paths.rpt || status=$$?; \
	grep -E '^(SPEF|READ|INPUTS|OTHER|Error)' $(FLOW)/reports/read_paths.rpt || true; \
	exit $$status

# Hold at the SRAM inputs: hold cells, worst slack and the clock arrivals at the SRAM and at the
# launching register for each SRAM and pin class, at the fast corner.
.PHONY: sram-hold

sram-hold: $(FINAL).def $(FINAL).spef scripts/sram_hold.tcl
	mkdir -p $(FLOW)/reports
	CORNER=fast LAYOUT_DEF=$(FINAL).def LAYOUT_SDC=$(SDC_FUNC) LAYOUT_SPEF=$(FINAL).spef \
	  PARASITICS_WORK=$(FLOW)/reports/sram_hold_fast \
	  openroad -no_init -no_splash -threads 1 -exit scripts/sram_hold.tcl > $(FLOW)/reports/sram_hold.rpt
	grep -E '^(HOLD|UNTIMED)' $(FLOW)/reports/sram_hold.rpt

# SELF-TEST POWER
# Power and static IR drop of the SRAM self-test on the final layout at the typical corner, from a
# window of the test run on the final netlist. The block's share of the IR drop limit is 0.5% of
# VDD. workload-power measures a window of the workload test in the same way, for comparison with
# the sign-off's figures. POWER_OUT keeps the results out of a layout that is only read.
POWER_OUT ?= $(FLOW)/power
POWER_BENCH := tests/power/wve_bist_power_tb.sv
POWER_THREADS := 4
DROP_SHARE := 0.5

.PHONY: bist-power workload-power

# power_run NAME,TOPS,FILES,PASS LINE,SCOPE: the window's activity from the simulator, then power,
# IR drop and peak charge in OpenROAD. The dump ends with a $dumpoff block of unknown values,
# which is cut off before OpenROAD reads it, and the dump is deleted after the run.
define power_run
mkdir -p $(POWER_OUT)
vcd=$(POWER_OUT)/$(1).vcd; \
status=0; \
$(call window_vcd,$(2),$(3),$$vcd,$(POWER_OUT)/$(1)_sim.log) || status=$$?; \
if (( status != 0 )) || ! grep -q '$(4)' $(POWER_OUT)/$(1)_sim.log || ! grep -q '^WINDOW' $(POWER_OUT)/$(1)_sim.log; then \
  grep -m 10 -E 'FAIL|rror' $(POWER_OUT)/$(1)_sim.log || tail -10 $(POWER_OUT)/$(1)_sim.log || true; \
  rm -f $$vcd; echo "$(1): FAIL simulation (exit $$status), see $(POWER_OUT)/$(1)_sim.log"; exit 1; \
fi; \
grep '^WINDOW' $(POWER_OUT)/$(1)_sim.log; \
end=$$(grep -b -m1 -x '\$$dumpoff' $$vcd | cut -d: -f1 || true); \
if [[ -z $$end ]]; then rm -f $$vcd; echo "$(1): FAIL $$vcd has no end of window"; exit 1; fi; \
truncate -s $$end $$vcd; \
RUN_NAME=$(1) POWER_OUT=$(POWER_OUT) LAYOUT_DEF=$(FINAL).def LAYOUT_SDC=$(SDC_FUNC) LAYOUT_SPEF=$(FINAL).spef \
  LAYOUT_VCD=$$vcd VCD_SCOPE=$(5) DROP_SHARE=$(DROP_SHARE) \
  timeout 3600 openroad -no_init -no_splash -threads $(POWER_THREADS) -exit scripts/bist_power.tcl \
  > $(POWER_OUT)/$(1).log 2>&1 || status=$$?; \
rm -f $$vcd; \
grep -E '^(ENERGY|ACCESS|POWER|SOURCES|DROP|CHARGE) ' $(POWER_OUT)/$(1).log || true; \
verdict=$$(grep -m1 '^$(1): ' $(POWER_OUT)/$(1).log || true); \
if (( status != 0 )) && [[ $$verdict != *FAIL* ]]; then \
  verdict="$(1): FAIL OpenROAD exit $$status, $$(grep -m1 -E 'ERROR|Error' $(POWER_OUT)/$(1).log || tail -1 $(POWER_OUT)/$(1).log)"; \
fi; \
echo "$${verdict:-$(1): FAIL no verdict, see $(POWER_OUT)/$(1).log}"; \
[[ $$verdict == "$(1): PASS "* ]]
endef

bist-power: $(FINAL).v $(FINAL).def $(FINAL).spef $(SDC_FUNC) $(POWER_BENCH) scripts/bist_power.tcl
	$(call power_run,bist-power,wve_bist_power_tb,$(FINAL).v $(POWER_BENCH),^BIST POWER PASS,wve_bist_power_tb/dut)

workload-power: $(FINAL).v $(FINAL).def $(FINAL).spef $(SDC_FUNC) $(POWER_BENCH) scripts/bist_power.tcl \
  tb/wve_tb.sv
	$(call power_run,workload-power,wve_tb wve_workload_window,$(FINAL).v tb/wve_tb.sv $(POWER_BENCH) +test=workload,^BENCH PASS,wve_tb/dut)
