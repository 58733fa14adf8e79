# SIMULATION
VERIF ?= build/verif
VERIF_THREADS ?= 3
SCAN_NETLIST ?= $(FLOW)/3_3_place.v
SIM_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
# The SRAM model is the project's own, which can inject faults for the self-test runs.
SIM_MODELS := $(SIM_CELLS)/sg13g2_udp.v $(SIM_CELLS)/sg13g2_stdcell.v tb/wve_sram_model.sv

# A run of several plusargs is kept as one word, with commas between them.
BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: xcheck scan-shift bench-4state

xcheck:
	THREADS=$(VERIF_THREADS) tools/xcheck.sh $(VERIF)/xcheck

# The netlist is given, not built, so that a routed or ECO netlist can be shifted as well.
scan-shift:
	test -f $(SCAN_NETLIST) || { echo "scan-shift: $(SCAN_NETLIST) is missing (make place)"; exit 1; }
	THREADS=$(VERIF_THREADS) tools/scan_shift.sh $(SCAN_NETLIST) $(VERIF)/scan

bench-4state:
	mkdir -p $(VERIF)/bench_4state
	status=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr ',=' '__'); \
	  log=$(VERIF)/bench_4state/$$name.log; \
	  code=0; \
	  timeout 600 poppy sim --top wve_tb --seed 1 --threads 1 --build-threads $(VERIF_THREADS) -nospecify \
	    $(SIM_MODELS) $(RTL_FILES) tb/wve_tb.sv $${run//,/ } > $$log 2>&1 || code=$$?; \
	  if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "$$name: pass"; \
	  else echo "$$name: FAIL (exit $$code), see $$log"; status=1; fi; \
	done; \
	exit $$status

# WORKLOAD
# The workload test alone, for the allocator's decision time in the hand-off report: on the RTL,
# and on a netlist with the kit's cell models and no timing. The log keeps the wall time.
WORKLOAD_NETLIST ?= $(FINAL).v

define workload_run
mkdir -p $(@D)
SECONDS=0; status=0; \
timeout 1800 poppy sim --top wve_tb --seed 1 --threads 1 --build-threads $(VERIF_THREADS) -nospecify \
  $(SIM_MODELS) $(1) tb/wve_tb.sv +test=workload > $@.part 2>&1 || status=$$?; \
echo "wall time $$SECONDS s" >> $@.part; \
if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $@.part; then \
  grep -m 20 -E 'FAIL|rror' $@.part || tail -20 $@.part; echo "$@: simulation failed (exit $$status)"; exit 1; fi
mv $@.part $@
endef

%/workload_rtl.log: tb/wve_tb.sv design.json $(wildcard rtl/*.sv tb/vectors/workload.*)
	$(call workload_run,$(RTL_FILES))

%/workload_final.log: tb/wve_tb.sv $(wildcard tb/vectors/workload.*)
	test -s $(WORKLOAD_NETLIST) || { echo "$(WORKLOAD_NETLIST): missing or empty"; exit 1; }
	$(call workload_run,$(WORKLOAD_NETLIST))

# ENABLE SHARES
# The workload test with a monitor bound to the top, which counts the cycles in which each
# register bank's load enable is high.
ENABLE_MONITOR := tests/power/wve_enable_monitor.sv

.PHONY: enables

$(VERIF)/enables/enable_share.txt: tb/wve_tb.sv design.json $(wildcard rtl/*.sv) $(ENABLE_MONITOR) \
  tests/power/banks.tsv tests/power/enable_share.py
	mkdir -p $(@D)
	$(PYTHON) tests/power/enable_share.py monitor --check
	timeout 1800 poppy sim --top wve_tb --seed 1 --threads 1 --build-threads $(VERIF_THREADS) -nospecify \
	  $(SIM_MODELS) $(RTL_FILES) tb/wve_tb.sv $(ENABLE_MONITOR) +test=workload > $(@D)/workload.log 2>&1
	$(PYTHON) tests/power/enable_share.py table $(@D)/workload.log $@

enables: $(VERIF)/enables/enable_share.txt

# WINDOW ACTIVITY
# window_vcd TOPS,FILES,VCD,LOG: a netlist run with the kit's cell models, in which the harness
# dumps the device's activity over its measurement window to VCD
define window_vcd
timeout 1800 poppy sim $(addprefix --top ,$(1)) --seed 1 --threads 1 --build-threads $(VERIF_THREADS) -nospecify \
  $(SIM_MODELS) $(2) +vcd=$(3) > $(4) 2>&1
endef
