#!/bin/bash
# ----------------------------------------------------------------
# run_payload.sh
# Builds and runs the request payload testbench
# ----------------------------------------------------------------

# Usage: tests/unit/run_payload.sh RTL_DIR BUILD_DIR
set -euo pipefail
if [ $# -ne 2 ] || [ ! -d "$1" ]; then
  echo "usage: $0 RTL_DIR BUILD_DIR" >&2
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$1" && pwd)
build=$2
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"
cd "$build"

# Release 1.2 added frame_start to the core port.
defines=()
if grep -qs frame_start "$rtl/rauma_core_port.sv"; then
  defines+=(-DCORE_PORT_FRAME_START)
fi

rm -rf obj_request_payload_tb
if ! verilator --binary --timing -j 4 -DFUNCTIONAL "${defines[@]}" -Wno-fatal -Wno-lint -Wno-style \
     -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module request_payload_tb \
     -Mdir obj_request_payload_tb -o request_payload_tb \
     "$here/request_payload_tb.sv" \
     "$rtl/rauma_regfile.sv" "$rtl/rauma_core_port.sv" "$rtl/rauma_sync.sv" "$rtl/rauma_clock_gate.sv" \
     "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" > build.log 2>&1; then
  tail -20 build.log
  echo "FAIL: build failed (see $build/build.log)"
  exit 1
fi

status=0
./obj_request_payload_tb/request_payload_tb > run.log 2>&1 || status=$?
grep -v '^PASS$\|^FAIL: ' run.log | tail -8 || true
if [ "$status" -eq 0 ] && grep -qx PASS run.log; then
  echo PASS
  exit 0
fi
grep -m1 '^FAIL: ' run.log || echo "FAIL: simulation ended with status $status (see $build/run.log)"
exit 1
