#!/bin/sh
# The revision tie-swap mutant: the registers run passes on the RTL as written and
# fails with a revision bit's net moved to the other tie of its pair, as a metal fix would.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/revision_tie_swap}
bits=${REVISION_BITS:-0 1 2 3 4 5 6 7}
rm -rf "$build"
mkdir -p "$build"

# Unchanged RTL
BUILD_DIR=$build/unchanged RTL_FILES="$(ls "$root"/rtl/*.sv)" \
    sh "$root/tb/run_verilator.sh" registers > "$build/unchanged.txt" 2>&1
result=$?
if [ $result -ne 0 ] || ! grep -q "^registers *BENCH PASS$" "$build/unchanged.txt"; then
    echo "revision tie swap FAIL: the registers run does not pass on the RTL as written: $(tail -n 1 "$build/unchanged.txt")"
    exit 1
fi
echo "revision tie swap: unchanged RTL, $(cat "$build/unchanged.txt")"

# One mutant a bit: the bit's condition is inverted, so its net takes the other tie
status=0
for bit in $bits; do
    copy=$build/bit_$bit/rtl
    mkdir -p "$copy"
    cp "$root"/rtl/*.sv "$copy/"
    sed -i "s/^\( *if (REVISION\[bit_index\]\)) begin : g_high$/\1 != (bit_index == $bit)) begin : g_high/" \
        "$copy/revision_ties.sv"
    changed=$(grep -c "if (REVISION\[bit_index\] != (bit_index == $bit)) begin : g_high" "$copy/revision_ties.sv")
    if [ "$changed" -ne 1 ] || diff -q "$root/rtl/revision_ties.sv" "$copy/revision_ties.sv" > /dev/null; then
        echo "revision tie swap FAIL: bit $bit: the tie choice of revision_ties.sv could not be changed"
        status=1
        continue
    fi

    BUILD_DIR=$build/bit_$bit/bench RTL_FILES="$(ls "$copy"/*.sv)" \
        sh "$root/tb/run_verilator.sh" registers > "$build/bit_$bit.txt" 2>&1
    result=$?
    log=$build/bit_$bit/bench/registers.log
    if grep -q "testbench build failed" "$build/bit_$bit.txt" || [ ! -f "$log" ]; then
        echo "revision tie swap FAIL: bit $bit: the bench does not build on the mutant: $(tail -n 1 "$build/bit_$bit.txt")"
        status=1
    elif [ $result -eq 0 ] || ! grep -q "BENCH FAIL" "$log"; then
        echo "revision tie swap FAIL: bit $bit: the mutant survives: $(cat "$build/bit_$bit.txt")"
        status=1
    else
        echo "revision tie swap PASS: bit $bit on its other tie is caught: $(grep -m1 "BENCH FAIL" "$log")"
    fi
done
exit $status
