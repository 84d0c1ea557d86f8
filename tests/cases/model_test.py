#!/usr/bin/env python3
"""Hand-worked cases for the reference model; each is also run once with a wrong answer."""

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import venosa_model as vm  # noqa: E402

DEFAULTS = vm.shadowed_defaults()


def merge_one(long_value, short_value, config=DEFAULTS):
    long_row = None if long_value is None else np.array([long_value])
    short_row = None if short_value is None else np.array([short_value])
    return int(vm.merge_row(long_row, short_row, config)[0])


def check_merge(cases):
    return all(merge_one(long_value, short_value) == out for long_value, short_value, out in cases)


MERGE_CASES = [
    (4095, 1000, 16000),   # saturated long under a bright static short
    (3500, 150, 3431),     # partial saturation weight, partial motion, floor of a negative step
    (2000, 125, 2000),     # below the knee
    (None, 1000, 16000),   # long row missing
    (4095, None, 4095),    # short row missing
    (0, 4095, 0),          # short scaled to 65,520, weight zero below the knee
]


def median_image():
    merged = np.full((3, vm.WIDTH), 100, dtype=np.int64)
    merged[0, 10] = 103
    merged[0, 11] = 110
    merged[1, 9] = 120
    merged[1, 10] = 9000
    merged[1, 11] = 130
    merged[2, 10] = 140
    return merged


def check_correction(threshold, changes):
    merged = median_image()
    expected = merged.copy()
    for (row, column), value in changes.items():
        expected[row, column] = value
    return np.array_equal(vm.correct_frame(merged, threshold), expected)


# With the default threshold only the defect moves: its neighbours sorted are
# 100 100 100 103 110 120 130 140, so the median is (103 + 110) / 2 rounded down.
CORRECTION_DEFAULT = {(1, 10): 106}

# At 20 the pixel at (1, 11) goes too (median 101 of a row holding the merged 9,000),
# and (2, 10) then sees the corrected 106 and 101 above it and the replicated row below.
CORRECTION_TIGHT = {(1, 10): 106, (1, 11): 101, (2, 10): 100}


def check_binning(expected):
    corrected = np.zeros((3, vm.WIDTH), dtype=np.int64)
    corrected[0, 0] = 32
    corrected[1, 2] = 160
    corrected[2, 4095] = 5
    binned = vm.bin_frame(corrected)
    want = np.zeros((2, vm.WIDTH // 2), dtype=np.int64)
    for (row, column), value in expected.items():
        want[row, column] = value
    return np.array_equal(binned, want)


# (0, 0): 32 with weight 9 after replication, (288 + 8) >> 4 = 18
# (0, 1) and (1, 1): 160 with weight 2, (320 + 8) >> 4 = 20
# (1, 2047): 5 with weight 3 through the replicated bottom row, (15 + 8) >> 4 = 1
BINNING = {(0, 0): 18, (0, 1): 20, (1, 1): 20, (1, 2047): 1}


def window_config(x_start, x_end, y_start, y_end, enabled=True):
    config = dict(DEFAULTS)
    config[vm.win_x_start(0)] = (0x8000 if enabled else 0) | x_start
    config[vm.win_x_end(0)] = x_end
    config[vm.win_y_start(0)] = y_start
    config[vm.win_y_end(0)] = y_end
    return config


def region_summary(rows, config):
    binned = np.arange(rows * 2048, dtype=np.int64).reshape(rows, 2048) & 0xFFFF
    return [(s["cycle"], len(s["data"]), s["sof"], s["eof"], s["data"][0])
            for s in vm.window_segments(binned, config) if s["window"] == 0]


def pair(row, column):
    first = (row * 2048 + 2 * column) & 0xFFFF
    return first | (((row * 2048 + 2 * column + 1) & 0xFFFF) << 16)


REGION_CASES = [
    # six-row frame, full-image window: three lines, eof on the last binned row
    (3, (0, 1023, 0, 2047), [(3584, 1024, True, False, pair(0, 0)),
                             (3584 + 2816, 1024, False, False, pair(1, 0)),
                             (3584 + 5632, 1024, False, True, pair(2, 0))]),
    # edge region at the right and bottom
    (3, (1000, 1023, 2, 2047), [(3584 + 5632 + 1000, 24, True, True, pair(2, 1000))]),
    # one pair on one line carries all four marks
    (3, (5, 5, 1, 1), [(3584 + 2816 + 5, 1, True, True, pair(1, 5))]),
    # empty, inverted and out-of-frame regions send nothing
    (3, (10, 9, 0, 2), []),
    (3, (0, 1023, 2, 1), []),
    (3, (0, 1023, 3, 2047), []),
]


def check_regions(cases):
    for rows, (x_start, x_end, y_start, y_end), expected in cases:
        if region_summary(rows, window_config(x_start, x_end, y_start, y_end)) != expected:
            return False
    return True


def main():
    failures = []
    wrong_merge = [(4095, 1000, 4095)]
    wrong_regions = [(3, (0, 1023, 0, 2047), REGION_CASES[0][2][:2])]
    checks = [
        ("merge", check_merge(MERGE_CASES), check_merge(wrong_merge)),
        ("median", check_correction(4096, CORRECTION_DEFAULT), check_correction(4096, {(1, 10): 107})),
        ("median, tight threshold", check_correction(20, CORRECTION_TIGHT),
         check_correction(20, CORRECTION_DEFAULT)),
        ("binning", check_binning(BINNING), check_binning({(0, 0): 18, (0, 1): 20, (1, 1): 20})),
        ("regions", check_regions(REGION_CASES), check_regions(wrong_regions)),
        ("disabled window", region_summary(3, window_config(0, 1023, 0, 2047, False)) == [],
         region_summary(3, window_config(0, 1023, 0, 2047, True)) == []),
        ("latency", vm.beat_cycle(0, 0) - vm.SHORT_OFFSET == 2880, vm.beat_cycle(0, 0) == 2880),
    ]
    for name, right, wrong in checks:
        if not right:
            failures.append(name + ": wrong result")
        if wrong:
            failures.append(name + ": accepts a wrong answer")
        print("{:28s} {}".format(name, "ok" if right and not wrong else "FAIL"))
    if failures:
        print("model test FAIL: " + "; ".join(failures))
        return 1
    print("model test PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
