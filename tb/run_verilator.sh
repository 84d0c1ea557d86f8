#!/bin/sh
# Builds the testbench with the binner's queue probe in Verilator and runs every entry
# of tb/runs.txt, or those named
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD_DIR:-build/bench/verilator}
period=${PERIOD_NS:-0.909}
rtl=${RTL_FILES:-$(ls rtl/*.sv)}

mkdir -p "$build"
verilator --binary --timing -j 4 --timescale 1ns/1ps \
    --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -DQUEUE_SLACK_PROBE \
    --top-module venosa_hdr_tb -Mdir "$build" -o venosa_hdr_tb \
    $rtl tb/models/*.sv tb/queue_slack_probe.sv tb/venosa_hdr_tb.sv > "$build/build.log" 2>&1 || {
    tail -30 "$build/build.log"
    echo "testbench build failed"
    exit 1
}

status=0
while read -r plusargs; do
    name=$(echo "$plusargs" | sed 's/^+test=\([a-z_]*\).*/\1/')
    if [ $# -gt 0 ] && ! echo " $* " | grep -q " $name "; then
        continue
    fi
    "$build/venosa_hdr_tb" $plusargs +period_ns=$period > "$build/$name.log" 2>&1 || true
    result=$(grep -v "^- " "$build/$name.log" | tail -1)
    if [ "$result" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error" "$build/$name.log"; then
        status=1
        result=$(grep -m1 "BENCH FAIL\|%Error" "$build/$name.log" || echo "$result")
    fi
    printf '%-16s %s\n' "$name" "$result"
done < tb/runs.txt
exit $status
