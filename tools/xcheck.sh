#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

# ARGUMENTS
netlist=""
if [[ ${1:-} == --netlist ]]; then
    [[ $# -ge 2 ]] || { echo "usage: tools/xcheck.sh [--netlist NETLIST] [OUT_DIR [RTL_DIR]]"; exit 1; }
    netlist=$(realpath -m "$2")
    shift 2
fi
out=$(realpath -m "${1:-$root/build/verif/xcheck}")
rtl=$(realpath -m "${2:-$root/rtl}")
mkdir -p "$out"
log=$out/xcheck.log
rm -f "$log"

# SOURCES
# The design's files are listed in design.json. A second argument takes them from another
# folder, to try the check on a changed copy of the RTL. A netlist replaces the RTL and runs
# on the kit's cell and SRAM models.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
if [[ -n $netlist ]]; then
    sources=("$netlist")
    design="netlist $netlist"
else
    mapfile -t sources < <(cd "$root" && ${PYTHON:-python3} -c \
        'import json; print("\n".join(json.load(open("design.json"))["files"]))')
    sources=("${sources[@]/#rtl\//$rtl/}")
    design="RTL in $rtl"
fi
bench=$root/tests/xcheck/wve_xcheck_tb.sv

command -v poppy > /dev/null || { echo "xcheck: poppy is not on PATH"; exit 1; }
for file in "${models[@]}" "${sources[@]}" "$bench"; do
    [[ -f $file ]] || { echo "xcheck: $file is missing"; exit 1; }
done

# RUN
# Four states from X: no register is given a start value, so the bench arms its check only once
# each reset has reached its domain through the synchronizer. The simulator stays in the
# caller's process group, so that a time limit of the caller stops it as well.
echo "xcheck: $design"
status=0
start=$(date +%s)
timeout --foreground 900 poppy sim --top wve_xcheck_tb --seed 1 --threads 1 --build-threads "${THREADS:-3}" \
    -nospecify "${models[@]}" "${sources[@]}" "$bench" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
if (( status != 0 )) || ! grep -q '^XCHECK PASS' "$log"; then
    grep -i -E -m 20 'error|XCHECK' "$log" || tail -20 "$log"
    echo "xcheck: FAIL (exit $status) after $seconds s, see $log"
    exit 1
fi
grep '^XCHECK PASS' "$log"
echo "xcheck: $seconds s of simulation"
