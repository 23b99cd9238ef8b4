#!/usr/bin/env bash
# ----------------------------------------------------------------
# saturation.sh
# Proof that MUTED_FRAMES saturates, on the patched sequencer
# ----------------------------------------------------------------

# Usage: saturation.sh RTL_DIR WORK_DIR [--bad]
# With --bad the saturation test is taken out of a copy of the RTL, and the
# proof must then fail. Only a proof (or, with --bad, a counterexample)
# exits 0; an undecided or crashed run fails.
set -euo pipefail

rtl=$(realpath "$1")
work=$(realpath -m "$2")
bad=${3:-}
here=$(cd "$(dirname "$0")" && pwd)

rm -rf "$work"
mkdir -p "$work/src"
cp "$rtl"/rauma_sequencer.sv "$rtl"/rauma_seq_staging.sv "$rtl"/rauma_clock_gate.sv \
   "$rtl"/rauma_sram_64x64.sv "$rtl"/rauma_bist_collar.sv "$work/src/"
# The properties go in before the sequencer's endmodule, where they see its
# clock, reset and count.
perl -0pi -e 'BEGIN { local $/; open(my $f, "<", "'"$here"'/saturation_props.sv") or die; $props = <$f>; } s/endmodule\s*$/$props\nendmodule\n/' \
    "$work/src/rauma_sequencer.sv"
grep -q check_previous "$work/src/rauma_sequencer.sv"
if [ "$bad" = "--bad" ]; then
    perl -0pi -e "s/ && \(muted_frames != '1\)//" "$work/src/rauma_sequencer.sv"
    ! grep -q "muted_frames != '1" "$work/src/rauma_sequencer.sv"
fi

cat > "$work/saturation.sby" <<SBY
[options]
mode prove
depth 4
multiclock on

[engines]
smtbmc yices

[script]
read_verilog $here/../mutants/gate_cell.v
read_verilog -formal $here/macro_stub.v
read_slang --top rauma_sequencer src/rauma_sequencer.sv src/rauma_seq_staging.sv \
    src/rauma_clock_gate.sv src/rauma_sram_64x64.sv src/rauma_bist_collar.sv
prep -top rauma_sequencer

[files]
src
SBY

cd "$work"
status=0
timeout 1200 sby -f saturation.sby > sby.log 2>&1 || status=$?
tail -3 sby.log
if [ "$bad" = "--bad" ]; then
    grep -q "DONE (FAIL" sby.log || { echo "saturation.sh: the proof did not fail on the copy without saturation"; exit 1; }
    echo "saturation.sh: the copy without saturation fails, as it must"
else
    [ $status -eq 0 ] && grep -q "DONE (PASS" sby.log || { echo "saturation.sh: no proof"; exit 1; }
    echo "saturation.sh: MUTED_FRAMES saturates"
fi
