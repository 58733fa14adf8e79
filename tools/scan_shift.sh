#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
[[ $# -ge 1 ]] || { echo "usage: tools/scan_shift.sh NETLIST [OUT_DIR]"; exit 1; }
netlist=$(realpath "$1")
out=$(realpath -m "${2:-$root/build/verif/scan}")
[[ -f $netlist ]] || { echo "scan_shift: $netlist is missing"; exit 1; }
mkdir -p "$out"
rm -f "$out/scan_chains.svh" "$out/shift.log"
begin=$(date +%s)

# CHAINS
# Traced in the netlist itself, from each scan_in to its scan_out.
status=0
${PYTHON:-python3} "$root/tests/scan/scan_chains.py" "$netlist" --include "$out/scan_chains.svh" \
    --report "$out/chains.json" > "$out/chains.txt" 2>&1 || status=$?
cat "$out/chains.txt"
if (( status != 0 )); then
    echo "scan_shift: FAIL, the chains of $netlist do not trace from scan_in to scan_out"
    exit 1
fi

# SHIFT
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in "${models[@]}"; do
    [[ -f $file ]] || { echo "scan_shift: $file is missing"; exit 1; }
done
command -v poppy > /dev/null || { echo "scan_shift: poppy is not on PATH"; exit 1; }

# The simulator stays in the caller's process group, so that a time limit of the caller
# stops it as well.
start=$(date +%s)
timeout --foreground 1800 poppy sim --top wve_scan_tb --seed 1 --threads 1 --build-threads "${THREADS:-3}" \
    -nospecify -I "$out" "${models[@]}" "$netlist" "$root/tests/scan/wve_scan_tb.sv" > "$out/shift.log" 2>&1 \
    || status=$?
seconds=$(( $(date +%s) - start ))
if (( status != 0 )) || ! grep -q '^SCAN PASS' "$out/shift.log"; then
    grep -i -E -m 20 'error|SCAN' "$out/shift.log" || tail -20 "$out/shift.log"
    echo "scan_shift: FAIL (exit $status) after $seconds s, see $out/shift.log"
    exit 1
fi
grep '^SCAN PASS' "$out/shift.log"
echo "scan_shift: $seconds s of simulation, $(( $(date +%s) - begin )) s in all"
