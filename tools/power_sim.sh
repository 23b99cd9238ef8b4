#!/usr/bin/env bash
# ----------------------------------------------------------------
# power_sim.sh
# Bench runs on the routed netlist with switching activity
# ----------------------------------------------------------------

# Usage: [DESIGN=FILE] tools/power_sim.sh NETLIST OUT_DIR FRAMES TEST...

set -euo pipefail

if [ $# -lt 4 ]; then
    echo "usage: $0 NETLIST OUT_DIR FRAMES TEST..." >&2
    exit 2
fi

repo=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "$1")
mkdir -p "$2"
out=$(realpath "$2")
frames=$3
shift 3

threads=${SIM_THREADS:-4}
limit=${SIM_TIMEOUT:-1500}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

command -v poppy >/dev/null || { echo "power_sim: poppy is not installed" >&2; exit 1; }
test -s "$netlist" || { echo "power_sim: no netlist $netlist" >&2; exit 1; }

# ---------------------------------------------------------------- file lists

# The bench reads its hex files from tb/, so every run starts in the repository.
cd "$repo"

models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for size in 1024x64 256x64 64x64; do
    models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${size}_c2_bm_bist.v")
done
# DESIGN names another design description, such as a release's patched copy.
design=${DESIGN:-design.json}
test -s "$design" || { echo "power_sim: no design description $design" >&2; exit 1; }
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
test ${#rtl[@]} -gt 0 && test ${#bench[@]} -gt 0 || { echo "power_sim: $design lists no files" >&2; exit 1; }

common=(-DFUNCTIONAL --timescale 1ns/1ps -nospecify --seed 1 --threads "$threads"
        --top rauma_tb --top power_probe)
probe=tests/power/power_probe.sv

# ---------------------------------------------------------------- runs

# The RTL run gives the frame times, from which the window of the last
# FRAMES sample periods is taken. The netlist run has no timing and records
# the activity of every net over that window.
for test in "$@"; do
    echo "power_sim: $test, RTL run"
    timeout "$limit" poppy sim "${common[@]}" "${models[@]}" "${rtl[@]}" "${bench[@]}" "$probe" \
        "+test=$test" > "$out/${test}_rtl.log" 2>&1

    from_ns=$(python3 scripts/power_window.py "$out/${test}_rtl.log" "$frames")
    from_ps=$(python3 -c "print(round($from_ns * 1000))")

    echo "power_sim: $test, netlist run, activity from $from_ns ns"
    start=$SECONDS
    timeout "$limit" poppy sim "${common[@]}" "${models[@]}" "$netlist" "${bench[@]}" "$probe" \
        "+test=$test" "+power_from_ns=$from_ns" \
        --activity "$out/${test}_nets.saif" --activity-scope rauma_tb.dut --activity-from "$from_ps" \
        > "$out/${test}.log" 2>&1
    echo "power_sim: $test, netlist run took $((SECONDS - start)) s"

    python3 scripts/power_saif.py "$netlist" "$out/${test}_nets.saif" "$out/${test}.saif"
done
