#!/bin/bash
# ----------------------------------------------------------------
# run_core.sh
# Unit tests of sequencer, fetch, gatherer and core port
# ----------------------------------------------------------------
# Usage: tests/unit/run_core.sh [BUILD_DIR] [SEEDS]
# Each testbench runs clean for every seed, then once per check kind with
# that kind's first expected value falsified, which must fail.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
build=${1:-/var/cache/rauma-build/core/unit}
seeds=${2:-3}
rtl=$repo/rtl
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
cd "$build"

common=("$rtl/rauma_clock_gate.sv" "$rtl/rauma_sync.sv" "$rtl/rauma_bist_collar.sv"
        "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")
sources_sequencer_tb=("$rtl/rauma_sequencer.sv" "$rtl/rauma_seq_staging.sv" "$rtl/rauma_sram_64x64.sv"
                      "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
sources_fetch_tb=("$rtl/rauma_fetch.sv")
sources_gather_tb=("$rtl/rauma_gather.sv")
sources_core_port_tb=("$rtl/rauma_core_port.sv")
kinds_sequencer_tb="desc order ramp advance win read staged status err locate mask muted sram strobe frame sweep"
kinds_fetch_tb="reset order motion cued mute drop content window request fabric lane protect settle coverage"
kinds_gather_tb="slot data done"
kinds_core_port_tb="read error kernel status reset"

status=0
for tb in sequencer_tb fetch_tb gather_tb core_port_tb; do
  sources="sources_${tb}[@]"
  if ! verilator --binary --timing -j 4 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
       -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module "$tb" -Mdir "obj_$tb" -o "$tb" \
       "$here/$tb.sv" "${!sources}" "${common[@]}" > "build_$tb.log" 2>&1; then
    echo "$tb: build FAILED (see $build/build_$tb.log)"
    status=1
    continue
  fi
  for seed in $(seq 1 "$seeds"); do
    if "./obj_$tb/$tb" +seed="$seed" > "run_${tb}_$seed.log" 2>&1 && grep -q PASSED "run_${tb}_$seed.log"; then
      echo "$tb seed $seed: passed"
    else
      echo "$tb seed $seed: FAILED (see $build/run_${tb}_$seed.log)"
      status=1
    fi
  done
  kinds="kinds_$tb"
  for kind in ${!kinds}; do
    if "./obj_$tb/$tb" +seed=1 +corrupt="$kind" > "corrupt_${tb}_$kind.log" 2>&1; then
      echo "$tb: falsified $kind check was NOT detected"
      status=1
    else
      echo "$tb: falsified $kind check detected: $(grep -m1 '^ERROR' "corrupt_${tb}_$kind.log" | cut -c1-100)"
    fi
  done
done
exit $status
