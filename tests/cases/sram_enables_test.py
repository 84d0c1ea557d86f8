#!/usr/bin/env python3
"""The SRAM enabled-cycle comparison on release 2.1's SRAM rows and on copies of them."""

import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "sram_enables"
GRADES = ("venosa_hdr", "venosa_hdr_1200mhz")
CLOCK_EDGE_PJ = 1.345
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def compare(folders):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "sram_enables.py")] + [str(f) for f in folders],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def edit_activity(folder, change):
    """Rewrites each activity row through change(name, rate, duty, rows), which returns the new
    (rate, duty) or None to drop the row."""
    path = folder / "activity" / "activity.tcl"
    lines = path.read_text().splitlines()
    rows = {}
    for line in lines:
        match = ACTIVITY.match(line)
        if match:
            rows[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    written = []
    for line in lines:
        match = ACTIVITY.match(line)
        if not match:
            written.append(line)
            continue
        values = change(match.group(1), *rows[match.group(1)], rows)
        if values is not None:
            written.append(f'set "::so::activity({match.group(1)})" {{{values[0]:g} {values[1]:g}}}')
    path.write_text("\n".join(written) + "\n")


def gated(name, rate, duty, rows):
    """Each macro clocked exactly when its ce_in is high, as a gated layout's activity reads."""
    if name.endswith(".clk"):
        enable = rows[name[:-len("clk")] + "ce_in"][1]
        return rows["clk_core"][0] * enable, enable / 2
    return rate, duty


def gated_power(folder):
    """The power table of a gated layout: each macro's clock pin charged only in its enabled cycles."""
    rows = {}
    for line in (folder / "activity" / "activity.tcl").read_text().splitlines():
        match = ACTIVITY.match(line)
        if match:
            name = match.group(1).replace("\\[", "[").replace("\\]", "]")
            rows[name] = (float(match.group(2)), float(match.group(3)))
    frequency = rows["clk_core"][0] / 2
    table = folder / "power" / "instances.tsv"
    written = []
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        enable = f"{fields[0]}.ce_in"
        if len(fields) > 2 and fields[1] == "fakeram_256x128" and enable in rows:
            fields[2] = repr(float(fields[2]) - 2 * CLOCK_EDGE_PJ * 1e-12 * frequency * (1 - rows[enable][1]))
        written.append("\t".join(fields))
    table.write_text("\n".join(written) + "\n")


BANK = r"u_back_end.u_pool.g_bank\[3\].u_bank.u_macro"
ALIGNMENT = "u_align.u_odd_bank.u_macro"


def more_enables(name, rate, duty, rows):
    """Bank 3 enabled and clocked about 0.2% of the run more than derived."""
    rate, duty = gated(name, rate, duty, rows)
    if name == f"{BANK}.ce_in":
        return rate, duty + 0.002
    if name == f"{BANK}.clk":
        return rate * (1 + 0.002 / rows[f"{BANK}.ce_in"][1]), duty
    return rate, duty


def open_gate(name, rate, duty, rows):
    """The odd alignment macro clocked 5% more often than enabled."""
    rate, duty = gated(name, rate, duty, rows)
    return (rate * 1.05, duty) if name == f"{ALIGNMENT}.clk" else (rate, duty)


def no_enable(name, rate, duty, rows):
    rate, duty = gated(name, rate, duty, rows)
    return None if name == f"{BANK}.ce_in" else (rate, duty)


def main():
    failed = 0

    def verdict(good, text):
        nonlocal failed
        failed += not good
        print(f"{'PASS' if good else 'FAIL'} sram enables case: {text}")

    # Release 2.1 as signed off: every macro clocked in every cycle, ce_in as derived
    status, output = compare([CASE / grade for grade in GRADES])
    clocked = re.findall(r"^FAIL sram-enables \S+: \S+ is clocked in", output, re.M)
    enables = re.findall(r"^FAIL sram-enables \S+: \S+ has ce_in high", output, re.M)
    verdict(status != 0 and len(clocked) == 20 and not enables,
            f"release 2.1 fails on {len(clocked)} macros clocked in more cycles than enabled, "
            f"with {len(enables)} ce_in duties off the derivation")
    if status == 0 or len(clocked) != 20 or enables:
        print(output)

    cases = [("gated", gated, True, 0, "^PASS sram-enables venosa_hdr:"),
             ("bank 3 enabled 0.2% more than derived", more_enables, True, 1,
              r"has ce_in high in .* cycles, derived 9600"),
             ("odd alignment macro clocked 5% more than enabled", open_gate, True, 1,
              rf"{ALIGNMENT} is clocked in .* cycles, ce_in high in"),
             ("gated, with the power table charging every cycle", gated, False, 1,
              r"u_align.u_even_bank.u_macro draws 2.967 mW internal power, its clock pin 0.788 mW"),
             ("bank 3 without its ce_in activity", no_enable, True, 1, r"no activity for .*g_bank\[3\]"),
             ("a pool bank missing from the power table", gated, True, 1, r"9 fakeram_256x128 rows, expected 10")]
    for description, change, power, expected, pattern in cases:
        with tempfile.TemporaryDirectory() as scratch:
            folder = pathlib.Path(scratch) / "venosa_hdr"
            shutil.copytree(CASE / "venosa_hdr", folder)
            edit_activity(folder, change)
            if power:
                gated_power(folder)
            if "missing" in description:
                table = folder / "power" / "instances.tsv"
                table.write_text("".join(line for line in table.read_text().splitlines(keepends=True)
                                         if "g_bank[5]" not in line))
            status, output = compare([folder])
        good = (status != 0) == bool(expected) and re.search(pattern, output, re.M)
        verdict(good, f"{description}: {'fails' if status else 'passes'}")
        if not good:
            print(output)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
