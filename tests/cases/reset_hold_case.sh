#!/bin/sh
# The bench's reset-length check at 0.833 ns: each reset run passes at the derived hold
# and fails on the reset's length alone with the hold forced one cycle short.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/reset_hold_case}
period=0.833
hold=97
rm -rf "$build"
mkdir -p "$build"

status=0
for case in reset_core:rst_core_n reset_reg:rst_reg_n; do
    name=${case%%:*}
    port=${case#*:}

    # Derived hold
    if ! PERIOD_NS=$period BUILD_DIR=$build/derived sh "$root/scripts/run_bench.sh" "$name" > "$build/$name.derived.txt"; then
        echo "reset hold case FAIL: $name does not pass at the derived hold: $(cat "$build/$name.derived.txt")"
        status=1
        continue
    fi
    if ! grep -q "^resets held $hold core cycles " "$build/derived/$name.log"; then
        echo "reset hold case FAIL: $name did not derive $hold cycles at $period ns: $(grep -m1 '^resets held' "$build/derived/$name.log" || echo 'no hold line')"
        status=1
        continue
    fi

    # One cycle short: 96 x 0.833 ns
    short=$((hold - 1))
    expected="BENCH FAIL reset: $port held low 79.968 ns, under the 80.0 ns minimum"
    if PERIOD_NS=$period BUILD_DIR=$build/short BENCH_PLUSARGS=+reset_hold_cycles=$short \
        sh "$root/scripts/run_bench.sh" "$name" > "$build/$name.short.txt"; then
        echo "reset hold case FAIL: $name passed with resets held $short cycles"
        status=1
        continue
    fi
    forced=$(grep -c "^resets held $short core cycles, forced" "$build/short/$name.log" || true)
    first=$(grep -m1 "BENCH FAIL" "$build/short/$name.log" || true)
    if [ "$forced" -ne 1 ] || [ "$first" != "$expected" ]; then
        echo "reset hold case FAIL: $name held $short cycles failed otherwise: ${first:-no BENCH FAIL line}"
        status=1
        continue
    fi
    echo "reset hold case PASS: $name passes at $hold cycles and fails at $short: $first"
done
exit $status
