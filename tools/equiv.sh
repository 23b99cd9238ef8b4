#!/usr/bin/env bash
# ----------------------------------------------------------------
# equiv.sh
# Proves the flow's last netlist equal to the RTL
# ----------------------------------------------------------------

# Usage: tools/equiv.sh NETLIST WORK_DIR RTL_FILES...
set -euo pipefail

netlist=$(realpath "$1")
work=$(realpath -m "$2")
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for size in 1024x64 256x64 64x64; do
    libs+=("$kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib")
done

# The checker refuses inputs in its own folder and paths through links.
rm -rf "$work"
mkdir -p "$work/in"

# Reference without the scan outputs, which the RTL ties low
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
gatesyn ref --top rauma_src "${lib_args[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@" > "$work/ref.log" 2>&1

# Candidate with the scan outputs made internal
python3 "$root/scripts/remove_port.py" "$netlist" scan_out "$work/in/net.v"

# Job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'rauma_src'"
    echo "verilog_design2_top: 'rauma_src'"
    printf "liberty_files: ["
    printf "'%s', " "${libs[@]:0:3}"
    printf "'%s']\n" "${libs[3]}"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'ctrl_clk', 'tck']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "report_json: 'report.json'"
    echo "log_file: 'equiv.log'"
} > "$work/job.yaml"

# Only exit 0 is a proof; 2 is no answer and fails too.
cd "$work"
eqcheck --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
grep -m1 "Verdict" run.log
