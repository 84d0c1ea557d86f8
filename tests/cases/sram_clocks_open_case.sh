#!/bin/sh
# The SRAM-clocks-open check passes on the RTL as written, fails on it with the gates left
# closed, and fails on a copy whose merge takes the alignment read data one cycle late,
# which the locked bench passes with the gates as built.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/sram_clocks_open_case}
runs="workload directed"
rm -rf "$build"
mkdir -p "$build/rtl"
status=0

check() {
    name=$1
    shift
    python3 "$root/checks/sram_clocks_open.py" --build "$build/$name" "$@" > "$build/$name.txt" 2>&1
}

# RTL as written
check written --rtl "$root/rtl" $runs
if [ $? -ne 0 ] || ! grep -q "^PASS sram-clocks-open" "$build/written.txt"; then
    echo "sram clocks open case FAIL: the check does not pass on the RTL as written: $(tail -n 1 "$build/written.txt")"
    status=1
else
    echo "sram clocks open case: RTL as written, $(tail -n 1 "$build/written.txt")"
fi

# Same RTL without the define: every macro is gated in its idle cycles
check written_closed --rtl "$root/rtl" --gates closed $runs
gated=$(grep -c "; 0 macro clock edges in [1-9][0-9]* idle cycles of 10 macros, 10 macros gated" "$build/written_closed.txt")
if [ "$gated" -ne 2 ]; then
    echo "sram clocks open case FAIL: without the define the macros were not seen gated: $(cat "$build/written_closed.txt")"
    status=1
else
    echo "sram clocks open case PASS: without the define no macro is clocked in an idle cycle: $(grep -m1 "^run" "$build/written_closed.txt")"
fi

# Late consumer: the alignment reads move one cycle earlier and the select one cycle later,
# so the merge takes each word two edges after its access, across an idle cycle of its macro
cp "$root"/rtl/*.sv "$build/rtl/"
sed -i -e 's/localparam int READ_FIRST = 702;/localparam int READ_FIRST = 701;/' \
    -e 's/localparam int READ_LAST = 1214;/localparam int READ_LAST = 1213;/' \
    -e "s/align_read |-> offset == 11'(align_read_word) + 11'(FINISH)/align_read |-> offset == 11'(align_read_word) + 11'(READ_FIRST + 1)/" \
    "$build/rtl/pixel_framer.sv"
sed -i 's/odd_selected <= read_word\[0\];/odd_selected <= ~read_word[0];/' "$build/rtl/align_buffer.sv"
changed=$(diff "$root/rtl/pixel_framer.sv" "$build/rtl/pixel_framer.sv" | grep -c "^>")
changed=$((changed + $(diff "$root/rtl/align_buffer.sv" "$build/rtl/align_buffer.sv" | grep -c "^>")))
if [ "$changed" -ne 4 ]; then
    echo "sram clocks open case FAIL: $changed of the 4 lines of the late consumer could be changed"
    exit 1
fi

check late_closed --rtl "$build/rtl" --gates closed $runs
if [ "$(grep -c "^run .* BENCH PASS;" "$build/late_closed.txt")" -ne 2 ]; then
    echo "sram clocks open case FAIL: the locked bench with the gates as built does not pass the late consumer, so it shows nothing: $(cat "$build/late_closed.txt")"
    status=1
else
    echo "sram clocks open case: late consumer, gates as built: both runs end in BENCH PASS"
fi

check late --rtl "$build/rtl" $runs
if [ $? -eq 0 ] || ! grep -q "^run workload .* BENCH FAIL" "$build/late.txt"; then
    echo "sram clocks open case FAIL: the check passes the late consumer: $(cat "$build/late.txt")"
    status=1
else
    echo "sram clocks open case PASS: the check fails the late consumer: $(grep -m1 "^run workload" "$build/late.txt")"
fi
exit $status
