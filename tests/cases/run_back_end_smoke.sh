#!/bin/sh
# Builds and runs the back-end smoke test; the first argument is the corrector lane count.
# RTL_DIR names another copy of the RTL, and DEFINES adds defines.
set -eu
lanes=${1:-4}
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd)
build=${BUILD_DIR:-$root/build/rtl_back}/smoke_$lanes
mkdir -p "$build"

status=0
sh "$root/tools/simulate.sh" "$build" back_end_smoke_tb -GLANES="$lanes" ${DEFINES:-} \
    "$root"/tb/models/fakeram_256x128.sv "$root"/tb/models/ICGx1_ASAP7_75t_L.sv "$root"/tb/models/ICGx5_ASAP7_75t_L.sv \
    "$rtl"/sram_256x128.sv "$rtl"/macro_clock_gate.sv "$rtl"/clock_gate.sv \
    "$rtl"/row_reader.sv "$rtl"/row_queue_reader.sv "$rtl"/median_lane.sv \
    "$rtl"/corrector_four_lanes.sv "$rtl"/corrector_five_lanes.sv "$rtl"/defect_corrector.sv \
    "$rtl"/binner.sv "$rtl"/window_stream.sv "$rtl"/bank_scheduler.sv \
    "$rtl"/line_pool.sv "$rtl"/line_sequencer.sv "$rtl"/line_statistics.sv \
    "$rtl"/back_end.sv "$root"/tests/cases/back_end_smoke_tb.sv > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"
if [ "$status" -ne 0 ]; then
    echo "BACK END SMOKE FAIL: simulator exit $status"
    exit 1
fi
grep -q "^BACK END SMOKE PASS" "$build/run.log"
