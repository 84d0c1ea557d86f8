#!/bin/sh
# The clear-wins mutant of FRAME_DONE: the register file's unit bench passes on the
# RTL and fails on a copy in which a STATUS write of bit 5 clears the bit even when a
# frame finishes in the same cycle. RTL_DIR names another copy of the RTL.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd) || exit 1
build=${BUILD_DIR:-$root/build/frame_done_clear_wins}
rm -rf "$build"
mkdir -p "$build/rtl"
cp "$rtl"/*.sv "$build/rtl/"

# Clear after set instead of set after clear, for bit 5 alone
original='status <= (status \& ~(write_status ? core_write_data\[5:0\] : 6'"'"'d0)) | {frame_done, status_events};'
mutant='status <= ((status | {frame_done, 5'"'"'d0}) \& ~(write_status ? core_write_data[5:0] : 6'"'"'d0)) | {1'"'"'b0, status_events};'
sed -i "s/$original/$mutant/" "$build/rtl/reg_file.sv"
if diff -q "$rtl/reg_file.sv" "$build/rtl/reg_file.sv" > /dev/null; then
    echo "frame-done clear wins FAIL: the status update of reg_file.sv could not be changed"
    exit 1
fi

RTL_DIR=$build/rtl BUILD_DIR=$build/bench sh "$root/tests/cases/front_end_run.sh" \
    tests/cases/frame_done_register_tb.sv > "$build/result.txt" 2>&1
result=$?
log=$build/bench/frame_done_register_tb.log
if [ ! -f "$log" ] || ! grep -q "^BENCH " "$log"; then
    echo "frame-done clear wins FAIL: the unit bench gave no verdict on the mutant: $(tail -n 1 "$build/result.txt")"
    exit 1
elif [ $result -eq 0 ] || ! grep -q "^BENCH FAIL" "$log"; then
    echo "frame-done clear wins FAIL: the mutant survives the unit bench: $(cat "$build/result.txt")"
    exit 1
fi
echo "frame-done clear wins PASS: the unit bench catches the mutant: $(grep -m1 "^FAIL" "$log")"
