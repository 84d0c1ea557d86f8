#!/usr/bin/env python3
"""Regenerates the testbench vectors and compares them with the committed ones."""

import filecmp
import pathlib
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
COMMITTED = ROOT / "tb" / "vectors"


def differences(left, right):
    names = sorted({p.name for p in left.iterdir()} | {p.name for p in right.iterdir()})
    return [name for name in names
            if not (left / name).is_file() or not (right / name).is_file()
            or not filecmp.cmp(left / name, right / name, shallow=False)]


def main():
    with tempfile.TemporaryDirectory() as folder:
        fresh = pathlib.Path(folder) / "vectors"
        subprocess.run([sys.executable, str(ROOT / "model" / "make_vectors.py"), str(fresh)],
                       check=True, stdout=subprocess.DEVNULL)
        changed = differences(COMMITTED, fresh)

        # The comparison must notice one changed digit
        altered = pathlib.Path(folder) / "altered"
        shutil.copytree(fresh, altered)
        target = altered / "workload.data.hex"
        lines = target.read_text().splitlines(keepends=True)
        lines[1] = ("1" if lines[1][0] != "1" else "2") + lines[1][1:]
        target.write_text("".join(lines))
        blind = differences(fresh, altered) != ["workload.data.hex"]

    if changed:
        print("vectors test FAIL: regenerated files differ: " + ", ".join(changed))
        return 1
    if blind:
        print("vectors test FAIL: the comparison missed a changed file")
        return 1
    print("vectors test PASS: {} files identical".format(len(list(COMMITTED.iterdir()))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
