#!/bin/sh
# Runs the frame-edge testbench at both lane counts and both clk_core periods; exits
# non-zero unless every configuration ends in BENCH PASS. RTL_DIR names another copy of
# the RTL, and BUILD_DIR the build folder.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd) || exit 1
out=${BUILD_DIR:-$root/build/frame_edges}
mkdir -p "$out"
status=0

for lanes in 4 5; do
    # One build folder a lane count, so the runs after the first reuse its compile
    build=$out/lanes_$lanes
    rm -rf "$build"
    for behaviour in finish early_eof; do
        for period in 0.909 0.833; do
            name=${behaviour}_${lanes}_lanes_$period
            exit_status=0
            sh "$root/tools/simulate.sh" "$build" frame_edges_tb -GCORRECTOR_LANES="$lanes" \
                "$rtl"/*.sv "$root"/tb/models/*.sv "$root/tests/cases/frame_edges_tb.sv" \
                +behaviour="$behaviour" +period_ns="$period" ${BENCH_PLUSARGS:-} > "$out/$name.log" 2>&1 \
                || exit_status=$?
            verdict=$(grep "^BENCH " "$out/$name.log" | tail -n 1)
            if [ "$exit_status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
                status=1
                verdict="${verdict:-BENCH FAIL no verdict line} (simulator exit $exit_status, see $out/$name.log)"
            fi
            echo "$behaviour, $lanes lanes, $period ns: $verdict"
            if [ "$verdict" != "BENCH PASS" ]; then
                grep -m 6 "^FAIL\|error" "$out/$name.log" | sed 's/^/    /'
            fi
        done
    done
done

exit $status
