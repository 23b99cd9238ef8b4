#!/usr/bin/env bash
# ----------------------------------------------------------------
# prove.sh
# Output equivalence of a design unit and one mutant
# ----------------------------------------------------------------
#
# prove.sh NAME TOP STIM OBSERVE FILE EDIT EXPECT [JOIN]
#
# TOP has the ports clk, rst_n, test_mode, stim[STIM] and
# observe[OBSERVE]. EDIT is a perl expression that makes the mutant
# from FILE of the RTL folder (RTL, rtl/ by default). EXPECT is pass
# for a proof, or fail for a planted mutant that changes an output and
# must be found. JOIN is a Yosys script run on each flattened copy, to
# join abstract macros to TOP.

set -u
name=$1 top=$2 stim=$3 observe=$4 file=$5 edit=$6 expect=$7 join=${8:-}

here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "${RTL:-$here/../../rtl}" 2>/dev/null && pwd) || {
    echo "$name: FAILED, no RTL folder ${RTL:-}"
    exit 1
}
build=${BUILD:-$here/../../build/formal}/mutants
limit=${LIMIT:-1200}
work=$build/$name

rm -rf "$work" "$work.sby"
mkdir -p "$work.src"

# ---------------------------------------------------------------- mutant source

if ! perl -0777 -pe "$edit" "$rtl/$file" > "$work.src/$file"; then
    echo "$name: FAILED, the edit does not apply to $rtl/$file"
    exit 1
fi
if cmp -s "$rtl/$file" "$work.src/$file"; then
    echo "$name: FAILED, the edit changes nothing in $file"
    exit 1
fi
diff "$rtl/$file" "$work.src/$file" > "$work.src/mutant.diff"

units="rauma_sync rauma_reset_sync rauma_clock_gate rauma_bist_collar
       rauma_sram_64x64 rauma_sram_256x64 rauma_sram_1024x64
       rauma_seq_staging rauma_sequencer rauma_fetch rauma_lane_queue
       rauma_lane_mac rauma_lane_core rauma_lane_front rauma_lane
       rauma_core_port"
gold=""
mutant=""
for unit in $units; do
    gold="$gold $rtl/$unit.sv"
    if [ "$unit.sv" = "$file" ]; then
        mutant="$mutant $work.src/$file"
    else
        mutant="$mutant $rtl/$unit.sv"
    fi
done
# Release 1.1 adds the muted frame count from the sequencer to the core port
defines=""
! grep -q "muted_frames" "$rtl/rauma_core_port.sv" || defines="-D MUTED_FRAMES"
case "$top" in
    core_port_wrapper|lane_front_wrapper)
        if grep -q "frame_start" "$rtl/rauma_core_port.sv"; then
            defines="$defines -D FRAME_START"
            stim=$((stim + 1))
        fi ;;
esac
models="$here/gate_cell.v $(ls "$here"/*_macros.v 2>/dev/null | tr '\n' ' ')"
wrappers=$(ls "$here"/*_wrappers.sv | tr '\n' ' ')
joining=""
[ -z "$join" ] || joining="script $here/$join"

# The core port's response registers take no reset, so both copies start
# them at 0, as from a start of zeros.
response_start="setundef -zero -init w:u_core_port.ack_rdata w:u_core_port.ack_err w:u_core_port.ack_kseg_rdata %ci1"

# ---------------------------------------------------------------- proof

cat > "$work.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog $models
read_slang --top $top --ignore-assertions $defines $gold $wrappers
hierarchy -top $top
proc
flatten
$response_start
$joining
rename $top gold
design -stash gold
read_verilog $models
read_slang --top $top --ignore-assertions $defines $mutant $wrappers
hierarchy -top $top
proc
flatten
$response_start
$joining
rename $top mutant
design -stash mutant
design -copy-from gold -as gold gold
design -copy-from mutant -as mutant mutant
read_verilog -formal -sv $here/equal_check.sv
chparam -set STIM $stim -set OBSERVE $observe equal_check
prep -top equal_check
SBY

start=$(date +%s)
timeout "$limit" sby -f "$work.sby" > "$work.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -o "DONE (\(PASS\|FAIL\|UNKNOWN\|ERROR\|TIMEOUT\)" "$work.log" | tail -1 | cut -d' ' -f2 | tr -d '(')
[ -n "$verdict" ] || verdict="NONE, exit $status"

# ---------------------------------------------------------------- verdict

case "$expect:$verdict" in
    pass:PASS)
        echo "$name: proven equal, $seconds s" ;;
    fail:FAIL)
        echo "$name: difference found as planted, $seconds s" ;;
    *)
        tail -20 "$work.log"
        echo "$name: FAILED, expected $expect, got $verdict after $seconds s"
        exit 1 ;;
esac
