#!/bin/bash
# ----------------------------------------------------------------
# run_lane.sh
# Builds and runs the lane unit test over several seeds
# ----------------------------------------------------------------

# Usage: tests/unit/run_lane.sh [BUILD_DIR] [SEEDS] [FRAMES]
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
build=${1:-/var/cache/rauma-build/lane/unit}
seeds=${2:-8}
frames=${3:-120}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl=$repo/rtl
mkdir -p "$build"
cd "$build"
verilator --binary --timing -j 4 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module lane_tb -Mdir obj_lane_tb -o lane_tb \
  "$here/lane_tb.sv" \
  "$rtl/rauma_lane.sv" "$rtl/rauma_lane_front.sv" "$rtl/rauma_lane_core.sv" "$rtl/rauma_lane_queue.sv" \
  "$rtl/rauma_lane_mac.sv" "$rtl/rauma_sram_1024x64.sv" "$rtl/rauma_sram_256x64.sv" \
  "$rtl/rauma_bist_collar.sv" "$rtl/rauma_clock_gate.sv" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > build.log 2>&1 || { tail -30 build.log; exit 1; }
status=0
for seed in $(seq 1 "$seeds"); do
  python3 "$here/lane_golden.py" "vectors_$seed.txt" --seed "$seed" --frames "$frames"
  if ./obj_lane_tb/lane_tb +vectors="vectors_$seed.txt" > "run_$seed.log" 2>&1; then
    echo "seed $seed: $(grep 'lane_tb:' "run_$seed.log")"
  else
    echo "seed $seed: FAILED (see $build/run_$seed.log)"
    status=1
  fi
done
if ./obj_lane_tb/lane_tb +vectors=vectors_1.txt +corrupt=37 > run_corrupt.log 2>&1; then
  echo "corrupted expected value was NOT detected"
  status=1
else
  echo "corrupted expected value detected: $(grep -m1 'ERROR' run_corrupt.log)"
fi
exit $status
