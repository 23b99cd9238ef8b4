#!/usr/bin/env bash
# ----------------------------------------------------------------
# netlist_sim.sh
# Gate-level simulation of a netlist with the kit models
# ----------------------------------------------------------------

# Usage: tools/netlist_sim.sh WORK_DIR TOP NETLIST SOURCES... [+PLUSARGS...] [-f FILE]
# Writes WORK_DIR/sim.log and exits with the simulator's status, 124 on a
# time-out (SIM_TIMEOUT seconds, 900 by default).
set -euo pipefail

if [ $# -lt 4 ]; then
    echo "usage: $0 WORK_DIR TOP NETLIST SOURCES..." >&2
    exit 2
fi
work=$(realpath -m "$1")
top=$2
netlist=$(realpath "$3")
shift 3

command -v poppy >/dev/null || { echo "netlist_sim.sh: simulator not found" >&2; exit 2; }
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for size in 1024x64 256x64 64x64; do
    models+=("$srams/RM_IHPSG13_1P_${size}_c2_bm_bist.v")
done
for file in "${models[@]}" "$netlist"; do
    [ -f "$file" ] || { echo "netlist_sim.sh: missing $file" >&2; exit 2; }
done

sources=()
for argument in "$@"; do
    if [ -e "$argument" ]; then
        sources+=("$(realpath "$argument")")
    else
        sources+=("$argument")
    fi
done

mkdir -p "$work"
cd "$work"
printf '%s\n' "${models[@]}" "$netlist" > netlist.f

# Zero delay from an all-X start, with the SRAM models' functional view
status=0
timeout "${SIM_TIMEOUT:-900}" poppy sim -DFUNCTIONAL -nospecify --threads "${SIM_THREADS:-4}" \
    --seed "${SIM_SEED:-1}" --top "$top" -f netlist.f "${sources[@]}" > sim.log 2>&1 || status=$?
[ "$status" -eq 124 ] && echo "netlist_sim.sh: time-out after ${SIM_TIMEOUT:-900} s" >> sim.log
exit "$status"
