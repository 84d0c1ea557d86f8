#!/bin/sh
# Runs the testbench with the binner's queue probe for every entry of tb/runs.txt, or those named
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
source=${SOURCE_DIR:-$root}
cd "$source"
build=${BUILD_DIR:-$root/build/bench/run}
period=${PERIOD_NS:-0.909}
extra=${BENCH_PLUSARGS:-}
rtl=${RTL_FILES:-$(ls rtl/*.sv)}
mkdir -p "$build"

status=0
while read -r plusargs; do
    name=$(echo "$plusargs" | sed 's/^+test=\([a-z_]*\).*/\1/')
    if [ $# -gt 0 ] && ! echo " $* " | grep -q " $name "; then
        continue
    fi

    # One build folder for every run, where the simulator keeps its compile
    exit_status=0
    sh "$root/tools/simulate.sh" "$build/sim" venosa_hdr_tb -DQUEUE_SLACK_PROBE \
        $rtl tb/models/*.sv tb/queue_slack_probe.sv tb/venosa_hdr_tb.sv \
        $plusargs +period_ns=$period $extra > "$build/$name.log" 2>&1 || exit_status=$?

    result=$(tail -n 1 "$build/$name.log")
    if [ "$exit_status" -ne 0 ] || [ "$result" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$build/$name.log"; then
        status=1
        result="FAIL, simulator exit $exit_status: $(grep -m1 "BENCH FAIL" "$build/$name.log" || echo "$result")"
    fi
    printf '%-16s %s\n' "$name" "$result"
done < tb/runs.txt
exit $status
