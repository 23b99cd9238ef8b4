#!/usr/bin/env bash
# ----------------------------------------------------------------
# equiv.sh
# Register-matched equivalence of a module and one mutant
# ----------------------------------------------------------------
#
# equiv.sh NAME TOP FILE EDIT EXPECT
#
# For a mutant that leaves every register in place. Both copies are
# taken to one global clock (latches, gated clocks and asynchronous
# resets included), registers and outputs are matched by name, and the
# matches are proven by induction from any common state. EDIT is a perl
# expression that makes the mutant from FILE of the RTL folder (RTL,
# rtl/ by default). EXPECT is pass for a proof, or fail for a planted
# mutant that changes an output.

set -u
name=$1 top=$2 file=$3 edit=$4 expect=$5

here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "${RTL:-$here/../../rtl}" 2>/dev/null && pwd) || {
    echo "$name: FAILED, no RTL folder ${RTL:-}"
    exit 1
}
build=${BUILD:-$here/../../build/formal}/mutants
limit=${LIMIT:-1200}
work=$build/$name

rm -rf "$work.src" "$work.ys" "$work.log"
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

gold="$rtl/rauma_clock_gate.sv $rtl/$file"
mutant="$rtl/rauma_clock_gate.sv $work.src/$file"

# ---------------------------------------------------------------- proof

cat > "$work.ys" <<YS
read_verilog $here/gate_cell.v
read_slang --top $top --ignore-assertions $gold
hierarchy -top $top
proc
flatten
rename $top gold
design -stash gold
read_verilog $here/gate_cell.v
read_slang --top $top --ignore-assertions $mutant
hierarchy -top $top
proc
flatten
rename $top mutant
design -stash mutant
design -copy-from gold -as gold gold
design -copy-from mutant -as mutant mutant
clk2fflogic
opt_clean
equiv_make gold mutant equiv
hierarchy -top equiv
equiv_struct
equiv_simple
equiv_induct
equiv_status -assert
YS

start=$(date +%s)
timeout "$limit" yosys -q -l "$work.log" "$work.ys" > /dev/null 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# ---------------------------------------------------------------- verdict

if grep -q "Equivalence successfully proven" "$work.log" && [ $status -eq 0 ]; then
    verdict=PASS
elif grep -q "Found .* unproven \$equiv cells in 'equiv_status -assert'" "$work.log"; then
    verdict=FAIL
else
    verdict="NONE, exit $status"
fi

case "$expect:$verdict" in
    pass:PASS)
        echo "$name: proven equal, $seconds s" ;;
    fail:FAIL)
        grep "Unproven \$equiv" "$work.log" | head -5
        echo "$name: not proven, as planted, $seconds s" ;;
    *)
        tail -20 "$work.log"
        echo "$name: FAILED, expected $expect, got $verdict after $seconds s"
        exit 1 ;;
esac
