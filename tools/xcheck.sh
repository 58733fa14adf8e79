#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${1:-$root/build/verif/xcheck}")
rtl=$(realpath -m "${2:-$root/rtl}")
mkdir -p "$out"
log=$out/xcheck.log

# SOURCES
# The design's files are listed in design.json. A second argument takes them from another
# folder, to try the check on a changed copy of the RTL.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
mapfile -t sources < <(cd "$root" && ${PYTHON:-python3} -c \
    'import json; print("\n".join(json.load(open("design.json"))["files"]))')
sources=("${sources[@]/#rtl\//$rtl/}")
bench=$root/tests/xcheck/wve_xcheck_tb.sv

command -v poppy > /dev/null || { echo "xcheck: poppy is not on PATH"; exit 1; }
for file in "${models[@]}" "${sources[@]}" "$bench"; do
    [[ -f $file ]] || { echo "xcheck: $file is missing"; exit 1; }
done

# RUN
# Four states from X: no register is given a start value, except that the reset
# synchronizers start in reset, as they do in simulation of the design.
status=0
timeout 900 poppy sim --top wve_xcheck_tb --seed 1 --threads 1 --build-threads "${THREADS:-3}" -nospecify \
    "${models[@]}" "${sources[@]}" "$bench" > "$log" 2>&1 || status=$?
if (( status != 0 )) || ! grep -q '^XCHECK PASS' "$log"; then
    grep -i -E -m 20 'error|XCHECK' "$log" || tail -20 "$log"
    echo "xcheck: FAIL (exit $status), see $log"
    exit 1
fi
grep '^XCHECK PASS' "$log"
