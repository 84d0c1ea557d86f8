#!/bin/sh
# Builds and runs the back-end smoke test; the first argument is the corrector lane count.
set -e
lanes=${1:-4}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_back}/smoke_$lanes
mkdir -p "$build"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module back_end_smoke_tb -GLANES="$lanes" -Mdir "$build" -o smoke \
    "$root"/tb/models/fakeram_256x128.sv "$root"/tb/models/ICGx1_ASAP7_75t_L.sv \
    "$root"/rtl/sram_256x128.sv "$root"/rtl/clock_gate.sv \
    "$root"/rtl/row_reader.sv "$root"/rtl/row_queue_reader.sv "$root"/rtl/median_lane.sv \
    "$root"/rtl/corrector_four_lanes.sv "$root"/rtl/corrector_five_lanes.sv "$root"/rtl/defect_corrector.sv \
    "$root"/rtl/binner.sv "$root"/rtl/window_stream.sv "$root"/rtl/bank_scheduler.sv \
    "$root"/rtl/line_pool.sv "$root"/rtl/line_sequencer.sv "$root"/rtl/line_statistics.sv \
    "$root"/rtl/back_end.sv "$root"/tests/cases/back_end_smoke_tb.sv > "$build/build.log" 2>&1 || {
    cat "$build/build.log"
    exit 1
}
"$build/smoke" | tee "$build/run.log"
grep -q "^BACK END SMOKE PASS" "$build/run.log"
