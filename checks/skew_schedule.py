"""Achieved clock latencies against the skew schedule, at each corner."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_cells


def read_schedule(path):
    rows = []
    with open(path) as f:
        lines = [line.rstrip("\n") for line in f if line.strip() and not line.startswith("#")]
    header = lines[0].split("\t")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise SystemExit(f"FAIL skew schedule: {path} has a line of {len(fields)} fields: {line[:60]}")
        rows.append(dict(zip(header, fields)))
    return rows


def pattern(text):
    """A match of the schedule: '*' stands for any text, brackets are literal."""
    return re.compile(".*".join(re.escape(part) for part in text.split("*")) + r"(\$.*)?$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--schedule", required=True)
    parser.add_argument("--corner", nargs=3, action="append", metavar=("NAME", "ARRIVALS", "LOG"), required=True)
    parser.add_argument("--tolerance", type=float, default=15.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    schedule = read_schedule(args.schedule)
    lines = [f"Skew schedule {args.schedule} against the routed design, func mode, extracted parasitics", "",
             "Latency is the mean of the early and late arrival, less the mean over the clk_core registers.",
             "A row's plan binds its SRAM clock pin, SRAM clock gate, or the registers it matches that launch into an SRAM.", ""]
    faults = []
    worst = 0.0
    for corner, arrivals, log in args.corner:
        pins, problems = layout_cells.read_arrivals(arrivals, log)
        faults += [f"{corner}: {problem}" for problem in problems]
        registers = [pin for pin in pins if pin["kind"] == "register" and pin["clock"] == "clk_core"]
        if not registers:
            faults.append(f"{corner}: no clk_core registers")
            continue
        mean = sum(pin["latency"] for pin in registers) / len(registers)
        lines.append(f"{corner}: mean register latency {mean:.1f} ps over {len(registers)} registers")
        lines.append(f"{'element':18s} {'pins':>5s} {'plan':>6s} {'least':>7s} {'most':>7s} {'error':>6s}")

        # Pins the schedule must cover: every SRAM clock pin and clock gate, and every register launching into an SRAM
        covered = set()
        targets = [pin for pin in pins if pin["kind"] in ("sram", "gate")] + [pin for pin in registers if pin["to_sram"] == "1"]
        for row in schedule:
            plan = float(row[f"{corner.lower()}_ps"])
            match = pattern(row["match"])
            matched = [pin for pin in targets if match.match(pin["instance"]) and pin["instance"] not in covered]
            if not matched:
                faults.append(f"{corner}: {row['element']} matches no SRAM clock pin and no register into an SRAM")
                lines.append(f"{row['element']:18s} {0:5d} {plan:6.0f}    none")
                continue
            covered.update(pin["instance"] for pin in matched)
            offsets = [pin["latency"] - mean for pin in matched]
            error = max(abs(offset - plan) for offset in offsets)
            worst = max(worst, error)
            lines.append(f"{row['element']:18s} {len(matched):5d} {plan:6.0f} {min(offsets):7.1f} {max(offsets):7.1f} "
                         f"{error:6.1f}")
            if error > args.tolerance:
                far = max(matched, key=lambda pin: abs(pin["latency"] - mean - plan))
                faults.append(f"{corner}: {row['element']} is {error:.1f} ps from its plan of {plan:.0f} ps "
                              f"at {far['instance']}")
        missing = [pin["instance"] for pin in targets if pin["instance"] not in covered]
        if missing:
            faults.append(f"{corner}: {len(missing)} pins that the schedule does not list, such as {missing[0]}")
        lines.append("")

    lines += [f"fault: {fault}" for fault in faults]
    lines.append("PASS" if not faults else "FAIL")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"FIGURE skew_schedule_error_ps {worst:.1f}")
    if faults:
        for fault in faults:
            print(f"FAIL skew schedule: {fault}")
        sys.exit(1)
    print(f"PASS skew schedule: every listed latency within {args.tolerance} ps of plan at every corner")


if __name__ == "__main__":
    main()
