#!/usr/bin/env python3
"""The locked testbench's runs with every SRAM clock gate held open (SRAM_CLOCKS_OPEN)."""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFINE = "SRAM_CLOCKS_OPEN"
PROBE = "checks/sram_clocks_open_probe.sv"
MACROS = 10
PROBE_LINE = re.compile(r"^SRAM CLOCKS (\S+): (\d+) access cycles, (\d+) idle cycles, "
                        r"(\d+) macro clock edges in idle cycles$", re.M)


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="entries of tb/runs.txt by name, every entry when none")
    parser.add_argument("--rtl", default="rtl", help="folder that holds the design file's RTL sources")
    parser.add_argument("--build", default=os.path.join("build", "checks", "sram_clocks_open"))
    parser.add_argument("--periods", nargs="+", default=["0.909"], help="clk_core periods in ns")
    parser.add_argument("--gates", choices=("open", "closed"), default="open",
                        help="closed leaves the define out, to show what it changes")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run may take")
    return parser.parse_args()


def sources(rtl):
    """The design file's RTL in its order, taken from the given folder, then the bench's own files."""
    with open(os.path.join(ROOT, "design.json")) as f:
        design = json.load(f)
    files = [os.path.join(rtl, os.path.basename(name)) for name in design["files"]]
    missing = [name for name in files if not os.path.isfile(os.path.join(ROOT, name))]
    if missing:
        sys.exit(f"FAIL sram-clocks-open: missing sources {' '.join(missing)}")
    holding = []
    for name in files:
        with open(os.path.join(ROOT, name)) as f:
            if re.search(rf"`ifn?def\s+{DEFINE}\b", f.read()):
                holding.append(name)
    if not holding:
        sys.exit(f"FAIL sram-clocks-open: no source under {rtl} tests {DEFINE}, so the define would change nothing")
    return files + [PROBE] + design["bench"]["files"], holding


def entries(names):
    with open(os.path.join(ROOT, "tb", "runs.txt")) as f:
        runs = [line.split() for line in f if line.strip()]
    table = {re.match(r"\+test=(\w+)", plusargs[0]).group(1): plusargs for plusargs in runs}
    unknown = [name for name in names if name not in table]
    if unknown:
        sys.exit(f"FAIL sram-clocks-open: no run {' '.join(unknown)} in tb/runs.txt")
    return [(name, plusargs) for name, plusargs in table.items() if not names or name in names]


def judge(name, period, status, log, gates):
    """A run's line and whether it passed: the bench verdict, then the macro clocks in idle cycles."""
    failures = re.findall(r"^BENCH FAIL.*$", log, re.M)
    if failures:
        verdict = failures[0]
    elif status != 0:
        verdict = f"simulator exit {status}: {log.strip().splitlines()[-1] if log.strip() else 'no output'}"
    elif not re.search(r"^BENCH PASS$", log, re.M):
        verdict = "no BENCH PASS line"
    else:
        verdict = "BENCH PASS"

    probes = PROBE_LINE.findall(log)
    idle = sum(int(probe[2]) for probe in probes)
    edges = sum(int(probe[3]) for probe in probes)
    unclocked = [probe[0] for probe in probes if probe[3] != probe[2]]
    if len(probes) != MACROS:
        clocks = f"{len(probes)} SRAM wrappers reported, expected {MACROS}"
        clocks_open = False
    elif idle == 0:
        clocks = "no idle macro cycle in the run"
        clocks_open = False
    else:
        clocks = f"{edges} macro clock edges in {idle} idle cycles of {MACROS} macros"
        clocks_open = not unclocked
        if unclocked:
            clocks += f", {len(unclocked)} macros gated (first {unclocked[0].rsplit('.', 1)[0]})"
    print(f"run {name:<16} {period} ns  {verdict}; {clocks}")
    return verdict == "BENCH PASS" and (clocks_open or gates == "closed"), clocks_open


def main():
    args = arguments()
    os.chdir(ROOT)
    files, holding = sources(args.rtl)
    runs = entries(args.runs)
    define = [f"-D{DEFINE}"] if args.gates == "open" else []
    print(f"sram-clocks-open: {len(files)} files, {DEFINE} tested in {' '.join(holding)}, gates {args.gates}")

    passed = 0
    clocked = 0
    for period in args.periods:
        build = os.path.join(args.build, period)
        os.makedirs(build, exist_ok=True)
        for name, plusargs in runs:
            command = ["sh", "tools/simulate.sh", os.path.join(build, "sim"), "venosa_hdr_tb"] + define + files \
                + plusargs + [f"+period_ns={period}"]
            try:
                result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
                status, log = result.returncode, result.stdout + result.stderr
            except subprocess.TimeoutExpired:
                status, log = 124, f"timed out after {args.timeout} s"
            with open(os.path.join(build, f"{name}.log"), "w") as f:
                f.write(log)
            good, clocks_open = judge(name, period, status, log, args.gates)
            passed += good
            clocked += clocks_open

    total = len(runs) * len(args.periods)
    periods = " and ".join(args.periods)
    if args.gates == "closed":
        # Only for showing the define's effect: a pass needs the gates open.
        print(f"FAIL sram-clocks-open: gates closed, {passed} of {total} runs end in BENCH PASS, "
              f"{clocked} runs with every macro clocked in every idle cycle")
        return 1
    if passed == total:
        print(f"PASS sram-clocks-open: {passed} runs at {periods} ns end in BENCH PASS "
              f"with every macro clocked in every idle cycle")
        return 0
    print(f"FAIL sram-clocks-open: {total - passed} of {total} runs at {periods} ns failed")
    return 1


if __name__ == "__main__":
    sys.exit(main())
