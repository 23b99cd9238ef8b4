#!/usr/bin/env bash
# ----------------------------------------------------------------
# proofs.sh
# Proofs of the mutants that the bench cannot reach
# ----------------------------------------------------------------
#
# proofs.sh [held|open]
#
# Each survivor of the mutant draw is proven to change no output, and a
# planted mutant at the same place that does change one must be found by
# the same proof. Any other verdict, a time-out or an error fails. The
# held set is the proofs that stand. The open set is the whole-sequencer
# relation of the staged target, whose induction step has not ended within
# its time limit. The mutants are made from the RTL folder in RTL, rtl/ by
# default, and an edit that no longer matches its file fails.

set -u
set_name=${1:-held}
cd "$(dirname "$0")"
jobs=${JOBS:-4}
build=${BUILD:-../../build/formal}/mutants
mkdir -p "$build"

# ---------------------------------------------------------------- edits

# 1: span_offset[0] stuck at 1 in the compare of span mask bit 1 (planted: bit 0)
span_1='s/\(i >= int.\(span_offset\[2:0\]\)\)/(i >= int'\''(span_offset[2:0] | ((i == 1) ? 3'\''d1 : 3'\''d0)))/ or die'
span_0='s/\(i >= int.\(span_offset\[2:0\]\)\)/(i >= int'\''(span_offset[2:0] | ((i == 0) ? 3'\''d1 : 3'\''d0)))/ or die'

# 2: kernel_write_valid_q never reset (planted: kpend_q never reset, on its gated clock)
write_valid='s/\n\s+kernel_write_valid_q <= 1.b0;// or die; s/\n\s+kernel_write_valid_q <= kw_valid;// or die; s/(\n  rauma_clock_gate u_kinput_gate)/\n  always_ff \@(posedge clk)\n    kernel_write_valid_q <= kw_valid;\n$1/ or die'
pending='s/(if \(!rst_n\) begin)\n\s+kpend_q <= 1.b0;/$1/ or die'

# 16: second stage of the request synchronizer never reset (planted: first stage)
second_stage='s/\n\s+second_stage <= .0;// or die; s/\n\s+second_stage <= first_stage;// or die; s/(\n\s+assign q)/\n    always_ff \@(posedge clk)\n        second_stage <= first_stage;\n$1/ or die'
first_stage='s/\n\s+first_stage  <= .0;// or die; s/\n\s+first_stage  <= d;// or die; s/(\n\s+assign q)/\n    always_ff \@(posedge clk)\n        first_stage <= d;\n$1/ or die'

# 29: lane clock gate held open (planted: held closed)
gate_open='s/\.enable      \(gate_enable\)/.enable      (1'\''b1)/ or die'
gate_closed='s/\.enable      \(gate_enable\)/.enable      (1'\''b0)/ or die'

# 3: target gate of track 41 on the inverted clock (planted: gate held open)
target_clock='s/(u_target_gate \(\n\s+\.clk\s+\()clk\)/$1(t == 41) ? ~clk : clk)/ or die'
target_open='s/(u_target_gate \(\n\s+\.clk\s+\(clk\),\n\s+\.enable\s+\()(select & write_target)\)/$1(t == 41) | ($2))/ or die'

# 3, sequencer: staged writes held off during the sweep (planted: never
# held off), the free staged target taken by a host read one cycle early
blocked='s/assign host_staged_blocked = sweep_busy & apply\[host_track\[5:4\]\];/assign host_staged_blocked = 1'\''b0;/ or die'
read_early='s/(end else if \(host_read_staged\) begin\n\s+)host_state <= HOST_STAGE;/$1host_rdata <= {11'\''d0, stage_target};\n              host_state <= HOST_DONE;/ or die'

# 3, receivers: descriptor and window payloads ignored while not valid
# (planted: the descriptor register loads every cycle, a locate takes the
# window position)
desc_open='s/\.enable      \(desc_valid\)/.enable      (1'\''b1)/ or die'
query_window='s/assign query_current = win_valid \? win_pos_int\[31:5\] : locate_pos_int\[31:5\];/assign query_current = win_pos_int[31:5];/ or die'

# ---------------------------------------------------------------- runs

run() {
    "$@" > "$build/$2.out" 2>&1
    echo $? > "$build/$2.status"
}

names=()
start() {
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    names+=("$2")
    run "$@" &
}

if [ "$set_name" = open ]; then
    start ./invariants.sh sequencer_target_stated sequencer_relation 271 settled rauma_seq_staging.sv "$target_clock" pass sequencer_connect.ys
    start ./invariants.sh sequencer_target_open   sequencer_relation 271 settled rauma_seq_staging.sv "$target_open"  fail sequencer_connect.ys
else
    start ./invariants.sh staging_target_stated   staging_relation   48  settled          rauma_seq_staging.sv "$target_clock" pass
    start ./invariants.sh pipeline_target_stated  pipeline_relation  377 settled          rauma_sequencer.sv   ""              pass staging_connect.ys
    PLANT_DEPTH=30 start ./invariants.sh pipeline_read_early pipeline_relation 377 "settled both" rauma_sequencer.sv "$read_early" fail staging_connect.ys
    start ./prove.sh      front_write_valid       lane_front_wrapper 850 464 rauma_lane_front.sv "$write_valid"  pass
    start ./invariants.sh lane_gate_stated        lane_relation      387 free             rauma_lane.sv        "$gate_open"    pass lane_connect.ys
    start ./invariants.sh fetch_window_stated     fetch_relation     502 equal_start      rauma_fetch.sv       ""              pass
    start ./equiv.sh      fetch_span_mask         rauma_fetch                rauma_fetch.sv      "$span_1"       pass
    start ./equiv.sh      fetch_span_mask_bad     rauma_fetch                rauma_fetch.sv      "$span_0"       fail
    start ./prove.sh      sync_second_stage       core_port_wrapper  686 229 rauma_sync.sv       "$second_stage" pass
    start ./prove.sh      front_pending           lane_front_wrapper 850 464 rauma_lane_front.sv "$pending"      fail
    start ./prove.sh      sync_first_stage        core_port_wrapper  686 229 rauma_sync.sv       "$first_stage"  fail
    start ./prove.sh      lane_gate_closed        lane_wrapper       387 338 rauma_lane.sv       "$gate_closed"  fail lane_connect.ys
    start ./invariants.sh lane_gate_stated_closed lane_relation      387 free             rauma_lane.sv        "$gate_closed"  fail lane_connect.ys
    start ./invariants.sh front_descriptor_stated front_relation     328 settled          rauma_lane_front.sv  ""              pass
    start ./invariants.sh front_descriptor_open   front_relation     328 "settled both"   rauma_lane_front.sv  "$desc_open"    fail
    start ./invariants.sh fetch_window_locate     fetch_relation     502 "equal_start both" rauma_fetch.sv     "$query_window" fail
    start ./safety.sh     sequencer_target_reads  sequencer_safety   356 settled          rauma_sequencer.sv   ""              pass staging_connect.ys
    start ./invariants.sh staging_target_open     staging_relation   48  settled          rauma_seq_staging.sv "$target_open"  fail
    PLANT_DEPTH=100 start ./safety.sh sequencer_writes_open sequencer_safety 356 settled rauma_sequencer.sv "$blocked" fail staging_connect.ys
    PLANT_DEPTH=100 start ./safety.sh sequencer_bubble_reads sequencer_bubble_reads 356 settled rauma_sequencer.sv "" fail bubble_connect.ys
    PLANT_DEPTH=16 start ./invariants.sh staging_test_mode staging_test_relation 48 settled rauma_seq_staging.sv "$target_clock" fail
fi
wait

# ---------------------------------------------------------------- summary

failed=0
for name in "${names[@]}"; do
    tail -1 "$build/$name.out"
    [ "$(cat "$build/$name.status" 2>/dev/null)" = 0 ] || failed=$((failed + 1))
done
if [ $failed -ne 0 ]; then
    echo "mutant proofs, $set_name set: $failed of ${#names[@]} FAILED"
    exit 1
fi
echo "mutant proofs, $set_name set: all ${#names[@]} as expected"
