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

# UNIT BENCHES
# Every run of tests/unit/runs.txt is a target of its own that always ends well and leaves its
# verdict in a result file, so that one failing run stops no other under make -j. The unit target
# then gives one line a bench and fails on any run that did not pass.
UNIT := build/unit
UNIT_THREADS ?= 4
UNIT_TIMEOUT ?= 600
UNIT_TABLE_RUNS := $(shell awk -F' *[|] *' '/^[a-z]/ {print $$1 "/" $$2}' tests/unit/runs.txt)
UNIT_BENCHES ?= $(sort $(patsubst tests/unit/%/,%,$(wildcard tests/unit/*/)) $(patsubst %/,%,$(dir $(UNIT_TABLE_RUNS))))
UNIT_RUNS := $(filter $(addsuffix /%,$(UNIT_BENCHES)),$(UNIT_TABLE_RUNS))

# Lines that fail a run whatever its exit: the benches' own words, and the simulator's reports of
# an error, a fatal stop, a build error and a vector file it could not open
UNIT_FAIL_LINES := FAIL|MISMATCH|ERROR|^FATAL: |: error: |Unable to open

.PHONY: unit

$(UNIT)/%.result: FORCE
	@mkdir -p $(@D)
	@rm -rf $(UNIT)/$* $(UNIT)/$*.log $@
	@bench=$(*D); path=$(UNIT)/$*; log=$(UNIT)/$*.log; : > $$log; \
	IFS='|' read -r top vectors plusargs < <(awk -F' *[|] *' -v bench=$(*D) -v run=$(*F) \
	  '{sub(/ +$$/, "")} $$1 == bench && $$2 == run {print $$3 "|" $$4 "|" $$5}' tests/unit/runs.txt) || true; \
	IFS='|' read -r parameters pass < <(awk -F' *[|] *' -v top="$$top" \
	  '{sub(/ +$$/, "")} $$1 == top {print $$2 "|" $$3}' tests/unit/tops.txt) || true; \
	if [ -z "$$top" ] || [ -z "$$pass" ]; then echo "FAIL (top or pass line not in the tables)" > $@; exit 0; fi; \
	if [ "$$parameters" = - ]; then parameters=; fi; \
	if [ "$$plusargs" = - ]; then plusargs=; fi; \
	\
	code=0; \
	if [ "$$vectors" != - ]; then \
	  SECONDS=0; \
	  echo "$$ $(PYTHON) tests/unit/$$bench/$${vectors//@/$$path}" >> $$log; \
	  PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tests/unit/$$bench/$${vectors//@/$$path} >> $$log 2>&1 || code=$$?; \
	  echo "vectors: $$SECONDS s" >> $$log; \
	  if [ $$code -ne 0 ]; then echo "FAIL (vectors: exit $$code)" > $@; exit 0; fi; \
	  if [ ! -s $$path ] && [ -z "$$(ls -A $$path 2>/dev/null)" ]; then echo "FAIL (no vectors in $$path)" > $@; exit 0; fi; \
	fi; \
	\
	options=; \
	for name in $$parameters; do options+=" -G $$name=$${!name}"; done; \
	command="poppy sim --top $$top$$options --seed 1 --threads 1 --build-threads $(UNIT_THREADS) -nospecify \
	  $(SIM_MODELS) $(RTL_FILES) $$(echo tests/unit/$$bench/*.sv) $${plusargs//@/$$path}"; \
	echo "$$ timeout $(UNIT_TIMEOUT) $$command" >> $$log; \
	SECONDS=0; \
	timeout $(UNIT_TIMEOUT) $$command >> $$log 2>&1 || code=$$?; \
	echo "simulation: $$SECONDS s, exit $$code" >> $$log; \
	\
	reasons=(); \
	if [ $$code -eq 124 ]; then reasons+=("time-out after $(UNIT_TIMEOUT) s"); \
	elif grep -q ': error: ' $$log; then reasons+=("build error"); \
	elif [ $$code -ne 0 ]; then reasons+=("exit $$code"); fi; \
	failures=$$(grep -Ec '$(UNIT_FAIL_LINES)' $$log || true); \
	if [ $$failures -ne 0 ]; then reasons+=("$$failures failure lines"); fi; \
	if ! grep -Eq "$$pass" $$log; then reasons+=("no pass line"); fi; \
	if [ $${#reasons[@]} -eq 0 ]; then echo pass > $@; \
	else (IFS=,; echo "FAIL ($${reasons[*]})" | sed 's/,/, /g') > $@; fi

unit: $(addprefix $(UNIT)/,$(addsuffix .result,$(UNIT_RUNS)))
	@status=0; failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  count=0; reasons=; log=; \
	  for run in $(UNIT_RUNS); do \
	    if [ "$${run%%/*}" != $$bench ]; then continue; fi; \
	    count=$$((count + 1)); \
	    result=$$(head -1 $(UNIT)/$$run.result 2>/dev/null || true); \
	    if [ "$$result" = pass ]; then continue; fi; \
	    result=$${result:-FAIL (no result)}; \
	    result=$${result#FAIL (}; \
	    reasons+="$${reasons:+; }$${run#*/}: $${result%)}"; \
	    log=$${log:-$(UNIT)/$$run.log}; \
	  done; \
	  if [ $$count -eq 0 ]; then reasons="no run in tests/unit/runs.txt"; log=tests/unit/runs.txt; fi; \
	  if [ -z "$$reasons" ]; then echo "unit $$bench: pass"; \
	  else echo "unit $$bench: FAIL ($$reasons) see $$log"; status=1; failed=$$((failed + 1)); fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "unit: $(words $(UNIT_BENCHES)) benches, $(words $(UNIT_RUNS)) runs, all pass"; \
	else echo "unit: $$failed of $(words $(UNIT_BENCHES)) benches FAIL"; fi; \
	exit $$status
