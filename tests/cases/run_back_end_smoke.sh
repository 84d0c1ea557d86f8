#!/bin/sh
# Builds and runs the back-end smoke test; the first argument is the corrector lane count.
set -eu
lanes=${1:-4}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_back}/smoke_$lanes
mkdir -p "$build"

status=0
sh "$root/tools/simulate.sh" "$build" back_end_smoke_tb -GLANES="$lanes" \
    "$root"/tb/models/fakeram_256x128.sv "$root"/tb/models/ICGx1_ASAP7_75t_L.sv \
    "$root"/rtl/sram_256x128.sv "$root"/rtl/clock_gate.sv \
    "$root"/rtl/row_reader.sv "$root"/rtl/row_queue_reader.sv "$root"/rtl/median_lane.sv \
    "$root"/rtl/corrector_four_lanes.sv "$root"/rtl/corrector_five_lanes.sv "$root"/rtl/defect_corrector.sv \
    "$root"/rtl/binner.sv "$root"/rtl/window_stream.sv "$root"/rtl/bank_scheduler.sv \
    "$root"/rtl/line_pool.sv "$root"/rtl/line_sequencer.sv "$root"/rtl/line_statistics.sv \
    "$root"/rtl/back_end.sv "$root"/tests/cases/back_end_smoke_tb.sv > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"
if [ "$status" -ne 0 ]; then
    echo "BACK END SMOKE FAIL: simulator exit $status"
    exit 1
fi
grep -q "^BACK END SMOKE PASS" "$build/run.log"
