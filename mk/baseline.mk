# BASELINE
# The synthesized netlist of the RTL before register bank gating, built from the repository's history,
# and the proof that the current synthesized netlist loads every register in the same cycles with the
# same values, register by register. The baseline is release 1.0.1 with the tally counters sized to
# their bands, which the tally's assertions and benches cover.
BASELINE_COMMIT ?= 64c5b2e
BASELINE := $(FLOW)/baseline
BASELINE_FILES = $(shell git show $(BASELINE_COMMIT):design.json | $(PYTHON) -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')

.PHONY: equivalence-baseline

# The stamp changes only with the commit, so that another baseline is synthesized anew.
$(BASELINE)/commit: FORCE
	mkdir -p $(@D)
	git rev-parse $(BASELINE_COMMIT) | cmp -s - $@ || git rev-parse $(BASELINE_COMMIT) > $@

$(BASELINE)/synth/wve.v: $(BASELINE)/commit $(FLOW)/synth/parameters
	rm -rf $(BASELINE)/src
	mkdir -p $(BASELINE)/src
	git archive $(BASELINE_COMMIT) rtl | tar -x -C $(BASELINE)/src
	$(call synthesize,$(BASELINE)/synth,$(addprefix $(BASELINE)/src/,$(BASELINE_FILES)))

equivalence-baseline: $(NETLIST) $(BASELINE)/synth/wve.v
	$(call equivalence_baseline,$(BASELINE)/synth/wve.v,$(NETLIST))
