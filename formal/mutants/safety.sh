#!/usr/bin/env bash
# ----------------------------------------------------------------
# safety.sh
# Stated properties of one design unit, by induction
# ----------------------------------------------------------------
#
# safety.sh NAME TOP STIM SCOPE FILE EDIT EXPECT [JOIN]
#
# TOP is a wrapper with the ports clk, rst_n, test_mode and stim[STIM],
# whose assertions are proven on one copy of the RTL. EDIT is a perl
# expression that makes a planted mutant from FILE of the RTL folder
# (RTL, rtl/ by default), or empty for the committed unit. SCOPE is as
# for invariants.sh, without both. EXPECT is pass for a proof, or fail for
# a planted mutant. JOIN is a Yosys script run on the flattened copy.
#
# A proof is a bounded check of DEPTH steps from reset and the induction
# step of ABC's k-induction over up to FRAMES steps. A planted mutant must
# fail a bounded check of PLANT_DEPTH steps.

set -u
name=$1 top=$2 stim=$3 scope=$4 file=$5 edit=$6 expect=$7 join=${8:-}

here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "${RTL:-$here/../../rtl}" 2>/dev/null && pwd) || {
    echo "$name: FAILED, no RTL folder ${RTL:-}"
    exit 1
}
build=${BUILD:-$here/../../build/formal}/mutants
limit=${LIMIT:-1200}
work=$build/$name

settled=0
equal_start=0
case " $scope " in *" settled "*) settled=1 ;; esac
case " $scope " in *" equal_start "*) equal_start=1 ;; esac

depth=${DEPTH:-8}
[ "$expect" = pass ] || depth=${PLANT_DEPTH:-40}
frames=${FRAMES:-4}

rm -rf "$work" "$work.sby" "$work.src" "$work.induction.log"
mkdir -p "$work.src"

# ---------------------------------------------------------------- unit source

cp "$rtl/$file" "$work.src/$file"
if [ -n "$edit" ]; then
    if ! perl -0777 -pe "$edit" "$rtl/$file" > "$work.src/$file"; then
        echo "$name: FAILED, the edit does not apply to $rtl/$file"
        exit 1
    fi
    if cmp -s "$rtl/$file" "$work.src/$file"; then
        echo "$name: FAILED, the edit changes nothing in $file"
        exit 1
    fi
fi
diff "$rtl/$file" "$work.src/$file" > "$work.src/mutant.diff"

units="rauma_sync rauma_reset_sync rauma_clock_gate rauma_bist_collar
       rauma_sram_64x64 rauma_sram_256x64 rauma_sram_1024x64
       rauma_seq_staging rauma_sequencer rauma_fetch rauma_lane_queue
       rauma_lane_mac rauma_lane_core rauma_lane_front rauma_lane"
sources=""
for unit in $units; do
    if [ "$unit.sv" = "$file" ]; then
        sources="$sources $work.src/$file"
    else
        sources="$sources $rtl/$unit.sv"
    fi
done

# Release 1.1 adds the muted frame count from the sequencer to the core port
defines=""
! grep -q "muted_frames" "$rtl/rauma_core_port.sv" || defines="-D MUTED_FRAMES"
models="$here/gate_cell.v $here/abstract_macros.v"
wrappers=$(ls "$here"/*_safety.sv | tr '\n' ' ')
joining=""
[ -z "$join" ] || joining="script $here/$join"

# The one copy stands in for the miter of relation_check.sv, so that both
# scripts share one environment.
adapter="$work.adapter.v"
cat > "$adapter" <<V
module miter (
    input              in_clk,
    input              in_rst_n,
    input              in_test_mode,
    input  [$((stim - 1)):0] in_stim,
    output             trigger
);
    unit u_unit (.clk(in_clk), .rst_n(in_rst_n), .test_mode(in_test_mode), .stim(in_stim));
    assign trigger = 1'b0;
endmodule

module same_function;
endmodule
V

# ---------------------------------------------------------------- proof

cat > "$work.sby" <<SBY
[options]
mode bmc
multiclock on
depth $depth

[engines]
abc bmc3

[script]
read_verilog $models
read_slang --top $top $defines $sources $wrappers
hierarchy -top $top
proc -norom
flatten
$joining
memory_collect
memory_map -rom-only
rename $top unit
read_verilog -formal -sv $adapter $here/relation_check.sv
chparam -set STIM $stim -set SETTLED $settled -set EQUAL_START $equal_start relation_check
prep -top relation_check
flatten
SBY

# ---------------------------------------------------------------- base case

start=$(date +%s)
timeout "$limit" sby -f "$work.sby" > "$work.log" 2>&1
status=$?
verdict=$(grep -o "DONE (\(PASS\|FAIL\|UNKNOWN\|ERROR\|TIMEOUT\)" "$work.log" | tail -1 | cut -d' ' -f2 | tr -d '(')
[ -n "$verdict" ] || verdict="NONE, exit $status"

# ---------------------------------------------------------------- induction step

if [ "$expect:$verdict" = pass:PASS ]; then
    left=$(( limit - $(date +%s) + start ))
    timeout "$left" yosys-abc -c "read_aiger $work/model/design_aiger.aig; fold; strash; orpos; ind -F $frames -v" \
        > "$work.induction.log" 2>&1
    status=$?
    if grep -q "Networks are equivalent" "$work.induction.log"; then
        verdict=PROVEN
    else
        verdict="UNDECIDED in $frames frames, exit $status"
    fi
fi
seconds=$(( $(date +%s) - start ))

# ---------------------------------------------------------------- verdict

case "$expect:$verdict" in
    pass:PROVEN)
        echo "$name: proven, $seconds s" ;;
    fail:FAIL)
        grep -o "Assert failed in .*" "$work.log" | head -3
        echo "$name: property fails as planted, $seconds s" ;;
    *)
        tail -20 "$work.log"
        [ ! -f "$work.induction.log" ] || tail -5 "$work.induction.log"
        echo "$name: FAILED, expected $expect, got $verdict after $seconds s"
        exit 1 ;;
esac
