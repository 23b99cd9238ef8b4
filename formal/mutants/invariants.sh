#!/usr/bin/env bash
# ----------------------------------------------------------------
# invariants.sh
# Output equivalence by stated invariants and induction
# ----------------------------------------------------------------
#
# invariants.sh NAME TOP STIM SCOPE FILE EDIT EXPECT [JOIN]
#
# TOP is a wrapper with the ports clk, rst_n, test_mode and stim[STIM].
# Every register of the two copies is compared at every step, except
# those named in TOP.keep, which TOP gives as outputs qualified by the
# signal under which they are read. The assertions in TOP are the
# invariants of each copy, and TOP.same lists functions assumed equal for
# equal operands. The mutant copy is read with MUTANT_SIDE defined. EDIT
# is a perl expression that makes the mutant from FILE of the RTL folder
# (RTL, rtl/ by default), or empty.
# SCOPE holds the words settled (stim changes only at a rising clock
# edge), equal_start (registers without reset start equal) and both (EDIT
# applies to both copies), or free. EXPECT is pass for a proof, or fail
# for a planted mutant.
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
both=0
equal_start=0
case " $scope " in *" settled "*) settled=1 ;; esac
case " $scope " in *" equal_start "*) equal_start=1 ;; esac
case " $scope " in *" both "*) both=1 ;; esac

depth=${DEPTH:-8}
[ "$expect" = pass ] || depth=${PLANT_DEPTH:-40}
frames=${FRAMES:-4}

rm -rf "$work" "$work.sby" "$work.src" "$work.induction.log"
mkdir -p "$work.src"

# ---------------------------------------------------------------- mutant source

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
gold=""
mutant=""
for unit in $units; do
    gold="$gold $rtl/$unit.sv"
    if [ "$unit.sv" = "$file" ]; then
        mutant="$mutant $work.src/$file"
        [ $both = 0 ] || gold="${gold% *} $work.src/$file"
    else
        mutant="$mutant $rtl/$unit.sv"
    fi
done
# Release 1.1 adds the muted frame count from the sequencer to the core port
defines=""
! grep -q "muted_frames" "$rtl/rauma_core_port.sv" || defines="-D MUTED_FRAMES"
models="$here/gate_cell.v $here/abstract_macros.v"
relations=$(ls "$here"/*_relations.sv | tr '\n' ' ')
joining=""
[ -z "$join" ] || joining="script $here/$join"

# Registers left out of the comparison
kept=""
while read -r pattern; do
    case "$pattern" in ''|'#'*) continue ;; esac
    kept="$kept gold/w:$pattern mutant/w:$pattern %u %d"
done < "$here/$top.keep"

# Combinational functions given as equal for equal operands. The solver
# cannot find this through two multipliers in reasonable time, and it
# holds for every function, so assuming it loses no behaviour.
same="$work.same.v"
joins=""
{
    echo "module same_function;"
    index=0
    if [ -f "$here/$top.same" ]; then
        while read -r width function operands; do
            case "$width" in ''|'#'*) continue ;; esac
            low=0
            for operand in $operands; do
                bits=${operand##*:}
                joins="$joins
connect -set u_same.gold_operands_$index[$((low + bits - 1)):$low] u_miter.gold.${operand%:*}
connect -set u_same.mutant_operands_$index[$((low + bits - 1)):$low] u_miter.gate.${operand%:*}"
                low=$((low + bits))
            done
            echo "    wire [$((width - 1)):0] gold_$index, mutant_$index;"
            echo "    wire [$((low - 1)):0] gold_operands_$index, mutant_operands_$index;"
            echo "    always @* if (gold_operands_$index == mutant_operands_$index) assume (gold_$index == mutant_$index);"
            joins="$joins
connect -set u_same.gold_$index u_miter.gold.$function
connect -set u_same.mutant_$index u_miter.gate.$function"
            index=$((index + 1))
        done < "$here/$top.same"
    fi
    echo "endmodule"
} > "$same"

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
read_slang --top $top $defines $gold $relations
hierarchy -top $top
proc -norom
flatten
$joining
memory_collect
memory_map -rom-only
rename $top gold
design -stash gold
read_verilog $models
read_slang --top $top -D MUTANT_SIDE $defines $mutant $relations
hierarchy -top $top
proc -norom
flatten
$joining
memory_collect
memory_map -rom-only
rename $top mutant
design -stash mutant
design -copy-from gold -as gold gold
design -copy-from mutant -as mutant mutant
select -set compared gold/w:* mutant/w:* %u $kept
expose -dff @compared
select -clear
miter -equiv -flatten gold mutant miter
read_verilog -formal -sv $here/relation_check.sv $same
chparam -set STIM $stim -set SETTLED $settled -set EQUAL_START $equal_start relation_check
prep -top relation_check
flatten
cd relation_check
$joins
cd ..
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
        echo "$name: proven equal, $seconds s" ;;
    fail:FAIL)
        echo "$name: difference found as planted, $seconds s" ;;
    *)
        tail -20 "$work.log"
        [ ! -f "$work.induction.log" ] || tail -5 "$work.induction.log"
        echo "$name: FAILED, expected $expect, got $verdict after $seconds s"
        exit 1 ;;
esac
