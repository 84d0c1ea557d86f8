#!/usr/bin/env python3
"""The power breakdown on a small netlist with its sign-off report and power table, and on copies
with one fault each, which it must refuse."""

import json
import pathlib
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "power_breakdown"

# Each unit's total (mW) in the case: the corrector's flop and the inverter that feeds it, the merge
# flop and the input inverter that feeds it, the inverter that drives both the corrector's path and
# the macro's enable (a tie, which goes to the alignment buffer, first in print order), the two
# output buffers, and the clock buffer
EXPECTED = {"defect corrector (u_corrector)": 0.231, "HDR merge (u_merge)": 0.111,
            "alignment buffer (u_align)": 0.02, "output ports": 0.03, "clock tree": 0.401}


def breakdown(folder, table=None):
    command = [sys.executable, str(ROOT / "scripts" / "power_breakdown.py"), "--signoff", str(folder / "signoff"),
               "--netlist", str(folder / "netlist.v"), "--limits", str(folder / "limits.toml"), "--top", "tiny"]
    if table:
        command += ["--table", str(table)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def replace(path, old, new):
    text = path.read_text()
    if old not in text:
        raise SystemExit(f"case text not found in {path.name}: {old!r}")
    path.write_text(text.replace(old, new, 1))


def set_figure(path, key, value):
    report = json.loads(path.read_text())
    if value is None:
        del report["figures"][key]
    else:
        report["figures"][key] = value
    path.write_text(json.dumps(report))


BAD = [
    ("a power row that the breakdown cannot read",
     lambda f: replace(f / "signoff" / "power" / "instances.tsv", "input1\tINVx1_ASAP7_75t_L\t0.00001",
                       "input1\tINVx1_ASAP7_75t_L\tten"),
     "unreadable row"),
    ("a power table that does not add up to the report",
     lambda f: set_figure(f / "signoff" / "report.json", "power_mw", 2.95),
     "the table adds up to 2.903 mW, the report says 2.950 mW"),
    ("a report without its macro figure",
     lambda f: set_figure(f / "signoff" / "report.json", "macro_power_mw", None),
     "no figure macro_power_mw"),
    ("a macro figure that the limits' figure does not explain",
     lambda f: replace(f / "limits.toml", "= 1.2", "= 1.31"),
     "macros add up to 2.220 mW with the limits' figures, the report says 2.110 mW"),
    ("limits without the macro figure",
     lambda f: replace(f / "limits.toml", "macro_mw.fakeram_256x128 = 1.2", ""),
     "no [power] macro_mw"),
    ("a powered cell that the netlist lacks",
     lambda f: replace(f / "netlist.v", " INVx1_ASAP7_75t_L input1 (.A(din),\n    .Y(_003_));\n", ""),
     "1 instances of the power table are not in the netlist, such as input1"),
    ("a netlist cell without a power row",
     lambda f: replace(f / "signoff" / "power" / "instances.tsv", "output2\tBUFx2_ASAP7_75t_L\t0.00001\t0.0\t0.0\t0.00001\n",
                       ""),
     "1 cells of the netlist have no power row, such as output2"),
    ("a powered gate that drives nothing",
     lambda f: replace(f / "netlist.v", ".Y(dout[1]));", ".Y(_007_));"),
     "1 cells drive no cell of a unit, such as output2"),
    ("a pin that its cell does not have",
     lambda f: replace(f / "netlist.v", "(.A(din),", "(.B(din),"),
     "input1: pin B is not a pin of INVx1_ASAP7_75t_L"),
    ("no clock network",
     lambda f: replace(f / "netlist.v", ".A(clk_core)", ".A(din)"),
     "no cell on the clock network"),
]


def main():
    passed = failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        folder = pathlib.Path(scratch) / "case"
        shutil.copytree(CASE, folder)
        table = pathlib.Path(scratch) / "table.tsv"
        status, output = breakdown(folder, table)
        found = {}
        if status == 0 and table.is_file():
            for line in table.read_text().splitlines()[2:]:
                section, row, column, value = line.split("\t")
                if section == "unit" and column == "total":
                    found[row] = float(value)
        wrong = {unit: found.get(unit) for unit, value in EXPECTED.items()
                 if found.get(unit) is None or abs(found[unit] - value) > 1e-6}
        if status == 0 and "PASS power breakdown" in output and not wrong and set(found) == set(EXPECTED):
            passed += 1
            print("PASS power breakdown case: the good case adds up, with each cell in its expected unit")
        else:
            failed += 1
            print(f"FAIL power breakdown case: the good case: exit {status}, units {found}, wrong {wrong}\n{output}")
    for label, change, expect in BAD:
        with tempfile.TemporaryDirectory() as scratch:
            folder = pathlib.Path(scratch) / "case"
            shutil.copytree(CASE, folder)
            change(folder)
            status, output = breakdown(folder)
        if status != 0 and "FAIL power breakdown" in output and expect in output:
            passed += 1
            print(f"PASS power breakdown case: {label}")
        else:
            failed += 1
            print(f"FAIL power breakdown case: {label}: exit {status}, expected '{expect}'\n{output}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
