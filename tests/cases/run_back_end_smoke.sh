#!/bin/sh
# Builds and runs the back-end smoke test; the first argument is the corrector lane count.
# RTL_DIR names another copy of the RTL, and DEFINES adds Verilator options (for the
# release 1.2 copy: RTL_DIR=build/eco/src/rtl DEFINES=+define+DEFECT_COUNT).
set -e
lanes=${1:-4}
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd)
build=${BUILD_DIR:-$root/build/rtl_back}/smoke_$lanes
mkdir -p "$build"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module back_end_smoke_tb -GLANES="$lanes" ${DEFINES:-} -Mdir "$build" -o smoke \
    "$root"/tb/models/fakeram_256x128.sv "$root"/tb/models/ICGx1_ASAP7_75t_L.sv \
    "$rtl"/sram_256x128.sv "$rtl"/clock_gate.sv \
    "$rtl"/row_reader.sv "$rtl"/row_queue_reader.sv "$rtl"/median_lane.sv \
    "$rtl"/corrector_four_lanes.sv "$rtl"/corrector_five_lanes.sv "$rtl"/defect_corrector.sv \
    "$rtl"/binner.sv "$rtl"/window_stream.sv "$rtl"/bank_scheduler.sv \
    "$rtl"/line_pool.sv "$rtl"/line_sequencer.sv "$rtl"/line_statistics.sv \
    "$rtl"/back_end.sv "$root"/tests/cases/back_end_smoke_tb.sv > "$build/build.log" 2>&1 || {
    cat "$build/build.log"
    exit 1
}
"$build/smoke" | tee "$build/run.log"
grep -q "^BACK END SMOKE PASS" "$build/run.log"
