#!/usr/bin/env python3
"""Hand-worked defect-count cases for the reference model; each is also run once with a
wrong answer. Use: defect_count_model_test.py [model folder]."""

import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
MODEL = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "model"
sys.path.insert(0, str(MODEL))

import venosa_model as vm  # noqa: E402


def median_image():
    merged = np.full((3, vm.WIDTH), 100, dtype=np.int64)
    merged[0, 10] = 103
    merged[0, 11] = 110
    merged[1, 9] = 120
    merged[1, 10] = 9000
    merged[1, 11] = 130
    merged[2, 10] = 140
    return merged


def count(merged, threshold):
    return vm.defect_count(vm.correct_and_flag(merged, threshold)[1])


# The same image as the model test's median cases: one replacement at the default
# threshold, three at 20
def check_median(expected_default, expected_tight):
    return count(median_image(), 4096) == expected_default and count(median_image(), 20) == expected_tight


# One hot pixel at column 4,095 of a flat frame: its neighbours past the edge are
# itself, but only the real column counts
def hot_edge_frame():
    merged = np.full((12, vm.WIDTH), 900, dtype=np.int64)
    merged[5, 4095] = 65520
    return merged


def check_hot_edge(expected):
    corrected, replaced = vm.correct_and_flag(hot_edge_frame(), 4096)
    return (count(hot_edge_frame(), 4096) == expected and bool(replaced[5, 4095])
            and int(corrected[5, 4095]) == 900)


# Flags over the limit stop at 0xFFFF; 65,535 flags read exactly that
def check_saturation(limit):
    flags = np.zeros((17, vm.WIDTH), dtype=bool)
    over = vm.defect_count(np.ones((17, vm.WIDTH), dtype=bool))
    flags.reshape(-1)[:0xFFFF] = True
    exact = vm.defect_count(flags)
    return over == limit and exact == 0xFFFF


def finished_frame(rows, defects):
    return {"n": rows, "defects": defects}


# Register view: ID, reset value, copy at the finish, reset, write ignored, short frame
def check_registers(id_value):
    registers = vm.Registers()
    ok = registers.read(vm.ID) == id_value and registers.read(vm.DEFECT_COUNT) == 0
    registers.frame_finish(finished_frame(12, 1234))
    registers.write(vm.DEFECT_COUNT, 0)
    ok &= registers.read(vm.DEFECT_COUNT) == 1234 and registers.read(vm.FRAME_ROWS) == 12
    registers.frame_start()
    ok &= registers.read(vm.DEFECT_COUNT) == 1234
    registers.frame_finish(finished_frame(3, 77))
    ok &= registers.read(vm.DEFECT_COUNT) is None and registers.read(vm.FRAME_ROWS) == 3
    registers.reset()
    ok &= registers.read(vm.DEFECT_COUNT) == 0 and registers.read(vm.FRAME_ROWS) == 0
    return ok


def main():
    failures = []
    checks = [
        ("median counts", check_median(1, 3), check_median(1, 2)),
        ("hot pixel at column 4,095", check_hot_edge(1), check_hot_edge(5)),
        ("saturation", check_saturation(0xFFFF), check_saturation(17 * vm.WIDTH)),
        ("registers", check_registers(0x7E03), check_registers(0x7E02)),
    ]
    for name, right, wrong in checks:
        if not right:
            failures.append(name + ": wrong result")
        if wrong:
            failures.append(name + ": accepts a wrong answer")
        print("{:28s} {}".format(name, "ok" if right and not wrong else "FAIL"))
    if failures:
        print("defect count model test FAIL: " + "; ".join(failures))
        return 1
    print("defect count model test PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
