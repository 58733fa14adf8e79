# OWN CHECKS
# Checks of the final layout that the sign-off command does not make. They run one after the
# other on the simulator's thread count, each under a time limit, and every one of them runs
# and gets a verdict line even when an earlier one failed.
OWN ?= build/own
OWN_REPORT = $(FLOW)/reports/own_checks.rpt
OWN_CHECKS := scan_shift xcheck floorplan insertion reset_reach equivalence read_paths unit top_metal2
OWN_TIMEOUT := 2400
OWN_CLOCKS := clk axil_clk

.PHONY: own-checks own-scan-shift own-xcheck own-floorplan own-insertion own-reset-reach own-equivalence \
  own-read-paths own-unit own-top-metal2

# A check that stops without a verdict of its own fails with the first fault its log names.
own-checks:
	@mkdir -p $(OWN)/verdicts $(OWN)/logs $(FLOW)/reports; \
	for check in $(OWN_CHECKS); do \
	  log=$(OWN)/logs/$$check.log; \
	  rm -f $(OWN)/verdicts/$$check; \
	  start=$$(date +%s); \
	  code=0; \
	  timeout $(OWN_TIMEOUT) $(MAKE) -s --no-print-directory own-$${check//_/-} > $$log 2>&1 || code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  verdict=$$(head -1 $(OWN)/verdicts/$$check 2>/dev/null || true); \
	  if (( code == 124 )); then \
	    verdict="FAIL timed out after $(OWN_TIMEOUT) s"; \
	  elif (( code != 0 )) && [[ $$verdict != FAIL* ]]; then \
	    reason=$$(grep -m1 -E 'FAULT|FAIL|missing' $$log || tail -1 $$log || true); \
	    verdict="FAIL $${reason%:}"; \
	    [[ -n $$reason ]] || verdict="FAIL exit $$code without output"; \
	  elif [[ $$verdict != PASS* && $$verdict != FAIL* ]]; then \
	    verdict="FAIL no verdict, see $$log"; \
	  fi; \
	  echo "own-check $$check: $${verdict%% *} ($${verdict#* }, $$seconds s)"; \
	done | tee $(OWN_REPORT)
	@[[ $$(grep -c '^own-check [a-z0-9_]*: PASS (' $(OWN_REPORT)) == $(words $(OWN_CHECKS)) ]]

# own_need CHECK,FILES: a missing or empty input fails the check before anything runs
define own_need
for file in $(2); do \
  [[ -s $$file ]] || { echo "FAIL $$file is missing" > $(OWN)/verdicts/$(1); echo "$$file is missing"; exit 1; }; \
done
endef

# SCAN SHIFT
# Every chain of the routed netlist, traced and shifted.
own-scan-shift:
	$(call own_need,scan_shift,$(FINAL).v)
	mkdir -p $(OWN)/scan
	status=0; \
	THREADS=$(VERIF_THREADS) tools/scan_shift.sh $(FINAL).v $(OWN)/scan > $(OWN)/scan/run.txt 2>&1 || status=$$?; \
	cat $(OWN)/scan/run.txt; \
	flops=$$(sed -n 's/^\([0-9]*\) flip-flops in \([0-9]*\) chains, \([0-9]*\) spare.*/\2 chains, \1 flip-flops, \3 spares off the chains/p' \
	  $(OWN)/scan/run.txt); \
	shifts=$$(sed -n 's/^SCAN PASS: .* shifted \([0-9]*\) times.*/\1 shifts/p' $(OWN)/scan/run.txt); \
	if (( status == 0 )) && [[ -z $$flops || -z $$shifts ]]; then \
	  echo "FAIL the chain count or the shift count of $(OWN)/scan/run.txt could not be read"; status=1; \
	elif (( status == 0 )); then \
	  echo "PASS $$flops, $$shifts on $(notdir $(FINAL)).v"; \
	elif grep -q '^FAULT' $(OWN)/scan/run.txt; then \
	  echo "FAIL $$(grep -m1 '^FAULT' $(OWN)/scan/run.txt), $$(grep -c '^FAULT' $(OWN)/scan/run.txt) trace faults"; \
	else \
	  first=$$(grep -m1 -o 'chain [0-9]* after [0-9]* shifts: .*' $(OWN)/scan/run.txt || true); \
	  ending=$$(grep -m1 '^SCAN FAIL' $(OWN)/scan/shift.log 2>/dev/null || tail -1 $(OWN)/scan/run.txt); \
	  echo "FAIL $${first:+$$first, }$$ending"; \
	fi > $(OWN)/verdicts/scan_shift; \
	exit $$status

# UNKNOWNS AFTER RESET
own-xcheck:
	$(call own_need,xcheck,$(FINAL).v)
	mkdir -p $(OWN)/xcheck
	status=0; \
	THREADS=$(VERIF_THREADS) tools/xcheck.sh --netlist $(FINAL).v $(OWN)/xcheck > $(OWN)/xcheck/run.txt 2>&1 \
	  || status=$$?; \
	cat $(OWN)/xcheck/run.txt; \
	if (( status == 0 )); then \
	  cycles=$$(sed -n 's/^XCHECK PASS: control outputs known in all \([0-9]*\) cycles.*/\1/p' $(OWN)/xcheck/run.txt); \
	  echo "PASS $(notdir $(FINAL)).v, control outputs known in all $$cycles cycles after both resets"; \
	else \
	  first=$$(grep -m1 'unknown control output' $(OWN)/xcheck/run.txt || true); \
	  unknown=$$(echo "$$first" | grep -o '[a-z_]* [01xz]*[xz][01xz]*' | paste -sd, - || true); \
	  cycle=$$(echo "$$first" | grep -o 'cycle [0-9]*' || true); \
	  ending=$$(grep -m1 '^XCHECK FAIL' $(OWN)/xcheck/xcheck.log 2>/dev/null || tail -1 $(OWN)/xcheck/run.txt); \
	  echo "FAIL $(notdir $(FINAL)).v, $${cycle:+$$cycle $$unknown, }$$ending"; \
	fi > $(OWN)/verdicts/xcheck; \
	exit $$status

# FLOORPLAN AND SCAN
own-floorplan:
	$(call own_need,floorplan,$(FINAL).def $(NETLIST))
	status=0; \
	$(PYTHON) scripts/check_floorplan.py --def $(FINAL).def --netlist $(NETLIST) --routed \
	  --report $(FLOW)/reports/own_floorplan.rpt > $(OWN)/floorplan.txt 2>&1 || status=$$?; \
	cat $(OWN)/floorplan.txt; \
	if (( status == 0 )); then \
	  checks=$$(sed -n 's/^PASS: 0 of \([0-9]*\) checks failed/\1 of \1 checks/p' $(OWN)/floorplan.txt); \
	  echo "PASS $$checks on $(notdir $(FINAL)).def"; \
	else \
	  failed=$$(grep '^FAIL  ' $(OWN)/floorplan.txt | cut -c7-28 | sed 's/ *$$//' | paste -sd, - \
	    | sed 's/,/, /g' || true); \
	  summary=$$(grep -m1 '^FAIL: ' $(OWN)/floorplan.txt || tail -1 $(OWN)/floorplan.txt); \
	  echo "FAIL $${summary#FAIL: }$${failed:+: $$failed} on $(notdir $(FINAL)).def"; \
	fi > $(OWN)/verdicts/floorplan; \
	exit $$status

# INSERTION DELAY
# The final stage's report serves when it is newer than the parasitics and the script, and the
# layout is measured again otherwise.
INSERTION_FINAL = $(FLOW)/reports/insertion_final.rpt
INSERTION_OWN = $(FLOW)/reports/own_insertion.rpt

own-insertion:
	$(call own_need,insertion,$(FINAL).def $(FINAL).spef)
	rm -f $(OWN)/insertion_measure.txt
	report=$(INSERTION_FINAL); \
	for input in $(FINAL).def $(FINAL).spef scripts/insertion_delay.py scripts/insertion_delay.tcl; do \
	  [[ $$report -nt $$input ]] || report=$(INSERTION_OWN); \
	done; \
	if [[ $$report == $(INSERTION_OWN) ]]; then \
	  rm -f $$report; \
	  $(PYTHON) scripts/insertion_delay.py --def $(FINAL).def --sdc $(SDC_FUNC) --spef $(FINAL).spef \
	    --limit $(INSERTION_LIMIT) --report $$report > $(OWN)/insertion_measure.txt 2>&1 || true; \
	  tail -3 $(OWN)/insertion_measure.txt; \
	fi; \
	status=0; \
	$(PYTHON) scripts/insertion_delay.py --verify --report $$report --limit $(INSERTION_LIMIT) \
	  --clocks $(OWN_CLOCKS) > $(OWN)/insertion.txt 2>&1 || status=$$?; \
	cat $(OWN)/insertion.txt; \
	verdict=$$(tail -1 $(OWN)/insertion.txt); \
	if (( status == 0 )); then \
	  echo "PASS $${verdict#PASS: } in $${report##*/}"; \
	elif [[ ! -f $$report && -f $(OWN)/insertion_measure.txt ]]; then \
	  echo "FAIL no report, $$(tail -1 $(OWN)/insertion_measure.txt)"; \
	else \
	  echo "FAIL $${verdict#FAIL: } in $${report##*/}"; \
	fi > $(OWN)/verdicts/insertion; \
	exit $$status

# RESET REACH
# The routed database, clock tree, hold buffers and diodes included.
own-reset-reach:
	$(call own_need,reset_reach,$(FINAL).odb)
	rm -f $(FLOW)/reports/own_reset_reach.rpt
	$(call layout,scripts/reset_reach.tcl,$(FINAL).odb,$(FLOW)/reports/own_reset_reach,\
	  THREADS=$(VERIF_THREADS),$(VERIF_THREADS))
	reached=$$(sed -n 's/^\(\w*\): \([0-9]*\) endpoints:.*/\1 reaches \2 endpoints/p' $(FLOW)/logs/own_reset_reach.log \
	  | paste -sd, - | sed 's/,/, /g'); \
	echo "PASS $(notdir $(FINAL)).odb, $$reached, only first synchronizer stages and handshake outputs" \
	  > $(OWN)/verdicts/reset_reach

# EQUIVALENCE
# The routed netlist against the placed netlist of its build, and that against the RTL with every
# x of the reference free.
own-equivalence:
	$(call own_need,equivalence,$(FINAL).v $(PLACED).v $(FLOW)/synth/reference.v)
	status=0; \
	$(call equivalence,$(FINAL).v,$(PLACED).v) > $(OWN)/equivalence.txt 2>&1 || status=$$?; \
	cat $(OWN)/equivalence.txt; \
	verdict=$$(grep -m1 '^EQUIVALENCE \(PASS\|FAIL\): ' $(OWN)/equivalence.txt || true); \
	if (( status == 0 )) && [[ $$verdict == "EQUIVALENCE PASS: "* ]]; then \
	  echo "PASS $${verdict#EQUIVALENCE PASS: }"; \
	else \
	  reason=$${verdict#EQUIVALENCE FAIL: }; \
	  echo "FAIL $${reason:-exit $$status without a verdict, see $(OWN)/equivalence.txt}"; \
	  (( status != 0 )) || status=1; \
	fi > $(OWN)/verdicts/equivalence; \
	exit $$status

# SRAM READ PATHS
# Every A_DOUT net drives its register alone, and its load at the slow corner stays within three
# quarters of the macro's limit (block specification, section SRAM read).
READ_LOAD_LIMIT := 48
# The loads are read from the sign-off's own extraction of the same layout, which make signoff
# runs before the own checks (a run with --out elsewhere names it by SIGNOFF_OUT).
own-read-paths: READ_SPEF_DIR = $(SIGNOFF_OUT)/parasitics
READ_SPEF_SOURCE = sign-off's extraction in $(SIGNOFF_OUT)/parasitics

own-read-paths:
	$(call own_need,read_paths,$(FINAL).def $(FINAL).spef)
	status=0; \
	$(MAKE) -s --no-print-directory read-paths READ_SPEF_DIR=$(READ_SPEF_DIR) > $(OWN)/read_paths.txt 2>&1 \
	  || status=$$?; \
	cat $(OWN)/read_paths.txt; \
	load=$$(sed -n 's/^READ slow load worst \([0-9.]*\) fF at \([^,]*\),.*/\1 \2/p' $(OWN)/read_paths.txt); \
	pins=$$(sed -n 's/^READ slow \([0-9]*\) A_DOUT pins, \([0-9]*\) with another cell.*/\1 \2/p' $(OWN)/read_paths.txt); \
	if [[ -n $$load && -n $$pins ]] && { [[ $${pins#* } != 0 ]] || \
	    ! awk -v load=$${load%% *} 'BEGIN {exit !(load <= $(READ_LOAD_LIMIT))}'; }; then \
	  echo "FAIL $${pins%% *} A_DOUT pins, $${pins#* } with another cell, worst load $${load%% *} fF at $${load#* } (at most $(READ_LOAD_LIMIT)) at the slow corner, $(READ_SPEF_SOURCE)"; \
	  status=1; \
	elif (( status != 0 )); then \
	  echo "FAIL $$(grep -m1 -E '^Error|^OTHER' $(OWN)/read_paths.txt || tail -1 $(OWN)/read_paths.txt)"; \
	elif [[ -z $$load || -z $$pins ]]; then \
	  echo "FAIL the load or the pin count of $(OWN)/read_paths.txt could not be read"; status=1; \
	else \
	  echo "PASS $${pins%% *} A_DOUT pins each on their register alone, worst load $${load%% *} fF at $${load#* } (at most $(READ_LOAD_LIMIT)) at the slow corner, $(READ_SPEF_SOURCE)"; \
	fi > $(OWN)/verdicts/read_paths; \
	exit $$status

# UNIT BENCHES
own-unit:
	status=0; \
	$(MAKE) -s --no-print-directory -j4 unit UNIT_THREADS=1 > $(OWN)/unit.txt 2>&1 || status=$$?; \
	cat $(OWN)/unit.txt; \
	summary=$$(grep -m1 '^unit: ' $(OWN)/unit.txt || true); \
	if (( status == 0 )) && [[ $$summary == *"all pass" ]]; then \
	  echo "PASS $${summary#unit: }"; \
	else \
	  echo "FAIL $${summary:-exit $$status without a summary, see $(OWN)/unit.txt}"; \
	  (( status != 0 )) || status=1; \
	fi > $(OWN)/verdicts/unit; \
	exit $$status

# TOPMETAL2
# TopMetal2 stays with the chip, whose TopMetal2 over the block makes up the die's global minimum
# (the kit's rule TM2.c, which the sign-off's density deck judges on the block as if it were a die,
# and which stands in signoff/pending). The filled GDS holds no shape of any datatype on it.
own-top-metal2:
	$(call own_need,top_metal2,$(FINAL).gds)
	status=0; \
	$(PYTHON) scripts/check_free_layer.py --gds $(FINAL).gds --top wve --layer TopMetal2:134 \
	  > $(OWN)/top_metal2.txt 2>&1 || status=$$?; \
	cat $(OWN)/top_metal2.txt; \
	line=$$(grep -m1 -E '^(FREE|TAKEN|ERROR) ' $(OWN)/top_metal2.txt || true); \
	if (( status == 0 )) && [[ $$line == "FREE "* ]]; then \
	  echo "PASS $(notdir $(FINAL)).gds: $${line#FREE }"; \
	else \
	  echo "FAIL $(notdir $(FINAL)).gds: $${line:-exit $$status without a verdict, see $(OWN)/top_metal2.txt}"; \
	  (( status != 0 )) || status=1; \
	fi > $(OWN)/verdicts/top_metal2; \
	exit $$status
