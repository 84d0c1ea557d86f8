#!/bin/sh
# Builds and runs the front-end smoke tests; exits non-zero unless every one ends in BENCH PASS.
# RTL_DIR names another copy of the RTL, and DEFINES adds defines.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd)
out=${BUILD_DIR:-$root/build/rtl_front}
mkdir -p "$out"
status=0

for bench in "$@"; do
    name=$(basename "$bench" .sv)
    rm -rf "$out/$name"
    exit_status=0
    sh "$root/tools/simulate.sh" "$out/$name" "$name" ${DEFINES:-} \
        "$rtl"/*.sv "$root"/tb/models/*.sv "$root/$bench" > "$out/$name.log" 2>&1 || exit_status=$?
    verdict=$(grep "^BENCH " "$out/$name.log" | tail -n 1)
    if [ "$exit_status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q "^BENCH FAIL" "$out/$name.log"; then
        status=1
        verdict="BENCH FAIL (simulator exit $exit_status, see $out/$name.log)"
    fi
    echo "$name: $verdict"
done

exit $status
