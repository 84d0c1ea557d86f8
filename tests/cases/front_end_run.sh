#!/bin/sh
# Builds and runs the front-end smoke tests; exits non-zero unless every one ends in BENCH PASS.
# RTL_DIR names another copy of the RTL, and DEFINES adds Verilator options.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd)
out=${BUILD_DIR:-$root/build/rtl_front}
mkdir -p "$out"
status=0

for bench in "$@"; do
    name=$(basename "$bench" .sv)
    rm -rf "$out/$name"
    if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
            --top-module "$name" ${DEFINES:-} -Mdir "$out/$name" \
            "$rtl"/*.sv "$root"/tb/models/*.sv "$root/$bench" > "$out/$name.build.log" 2>&1; then
        echo "$name: build failed, see $out/$name.build.log"
        status=1
        continue
    fi
    "$out/$name/V$name" > "$out/$name.log" 2>&1
    verdict=$(grep "^BENCH " "$out/$name.log" | tail -n 1)
    if [ "$verdict" != "BENCH PASS" ] || grep -q "^BENCH FAIL\|Assertion failed\|%Error" "$out/$name.log"; then
        status=1
        verdict="BENCH FAIL (see $out/$name.log)"
    fi
    echo "$name: $verdict"
done

exit $status
