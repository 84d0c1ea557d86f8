"""Slew on the clock paths, where an SDC limits it with set_max_transition -clock_path."""

import argparse
import os
import re
import sys


def limits(sdc_files):
    """The -clock_path limits that the SDC files set, in their own unit."""
    found = []
    for path in sdc_files:
        with open(path) as f:
            text = f.read().replace("\\\n", " ")
        for line in text.splitlines():
            line = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
            if re.match(r"\s*set_max_transition\b", line) and "-clock_path" in line:
                words = line.split()
                numbers = [word for word in words[1:] if re.fullmatch(r"[\d.]+(e-?\d+)?", word)]
                if not numbers:
                    raise SystemExit(f"FAIL clock-path slew: cannot read the limit in {path}: {line.strip()}")
                found.append((path, float(numbers[0]), line.strip()))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", nargs="+", required=True, help="constraints of every mode")
    parser.add_argument("--slews", nargs="*", default=[], metavar="MODE:CORNER:TSV:LOG",
                        help="slews measured in each mode and corner, needed once a limit is set")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    found = limits(args.sdc)
    if not found:
        text = (f"Clock-path slew: not applicable. No constraint file sets set_max_transition -clock_path "
                f"(read: {', '.join(args.sdc)}).")
        with open(args.report, "w") as out:
            out.write(text + "\n\nNOT APPLICABLE\n")
        print("FIGURE clock_path_slew_ps none")
        print(f"NOT APPLICABLE clock-path slew: no set_max_transition -clock_path in {' '.join(args.sdc)}")
        return

    # The tightest limit binds every clock pin in every mode.
    limit = min(value for _, value, _ in found)
    lines = [f"Clock-path slew against {limit} ps, the tightest of:"] + [f"  {path}: {line}" for path, _, line in found]
    lines.append("")
    faults = []
    worst = 0.0
    if not args.slews:
        faults.append("a limit is set, and no slews were measured")
    for entry in args.slews:
        mode, corner, table, log = entry.split(":")
        with open(log, errors="replace") as f:
            text = f.read()
        if "slews: " not in text:
            faults.append(f"{mode} {corner}: the timing session did not finish ({log})")
            continue
        lost = sorted(set(re.findall(r"STA-1652\].*?pin (\S+?):\S+ not found", text)))
        if lost:
            faults.append(f"{mode} {corner}: parasitics of nets {', '.join(lost)} did not land")
        pins = []
        with open(table) as f:
            next(f)
            for line in f:
                name, value = line.rstrip("\n").split("\t")
                pins.append((float(value), name))
        if not pins:
            faults.append(f"{mode} {corner}: no clock pins")
            continue
        over = [pin for pin in pins if pin[0] > limit]
        slowest = max(pins)
        worst = max(worst, slowest[0])
        lines.append(f"{mode} {corner}: {len(pins)} clock pins, slowest {slowest[0]:.1f} ps at {slowest[1]}, "
                     f"{len(over)} over")
        if over:
            faults.append(f"{mode} {corner}: {len(over)} clock pins over {limit} ps, such as {slowest[1]}")

    lines += [f"fault: {fault}" for fault in faults]
    lines.append("PASS" if not faults else "FAIL")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"FIGURE clock_path_slew_ps {worst:.1f}")
    if faults:
        for fault in faults:
            print(f"FAIL clock-path slew: {fault}")
        sys.exit(1)
    print(f"PASS clock-path slew: every clock pin within {limit} ps")


if __name__ == "__main__":
    main()
