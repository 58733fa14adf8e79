#!/usr/bin/env bash
# equivalence_baseline.sh BASELINE_NETLIST NETLIST: the synthesized netlist of the current RTL
# against the synthesized netlist of an earlier release, register by register, with the clock
# gates of either side read as load enables.
set -euo pipefail
baseline=$(realpath "$1")
netlist=$(realpath "$2")
work=$(realpath "$(dirname "$2")")/equivalence_baseline
rm -rf "$work"
mkdir -p "$work/in"

# INPUTS
cp "$CELL_LIB_SLOW" "$work/in/cells.lib"
cp "$SRAM_LIB_SLOW" "$work/in/sram.lib"
cp "$baseline" "$work/in/baseline.v"
cp "$netlist" "$work/in/candidate.v"

# JOB
cat > "$work/job.yaml" <<JOB
input_paths: ['in/baseline.v', 'in/candidate.v']
verilog_design1_top: 'wve'
verilog_design2_top: 'wve'
liberty_files: ['in/cells.lib', 'in/sram.lib']
registers: paired
clock_gates: as_enables
clock: ['clk', 'axil_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
threads: $THREADS
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|diagnosis' run.log | tail -8
exit $status
