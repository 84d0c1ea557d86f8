#!/bin/sh
# Writes this case's inputs, the SRAM rows of release 2.1's sign-off outputs (run r18):
# sh tests/cases/sram_enables/cut.sh [SIGNOFF_OUT]
set -eu

case_dir=$(cd "$(dirname "$0")" && pwd)
signoff=${1:-$case_dir/../../../build/signoff}

for name in venosa_hdr venosa_hdr_1200mhz; do
    mkdir -p "$case_dir/$name/activity" "$case_dir/$name/power"

    activity=$case_dir/$name/activity/activity.tcl
    echo "# SRAM and port rows of release 2.1's $name activity, written by tests/cases/sram_enables/cut.sh" > "$activity"
    grep -E '^set "::so::activity\((clk_core|pix_valid|pix_sof|.*u_macro\.(ce_in|clk))\)"' \
        "$signoff/$name/activity/activity.tcl" >> "$activity"

    instances=$case_dir/$name/power/instances.tsv
    echo "# SRAM rows of release 2.1's $name power, written by tests/cases/sram_enables/cut.sh" > "$instances"
    head -n 1 "$signoff/$name/power/instances.tsv" >> "$instances"
    awk -F '\t' '$2 == "fakeram_256x128"' "$signoff/$name/power/instances.tsv" >> "$instances"
done
