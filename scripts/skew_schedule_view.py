"""Skew schedule of the final layout as a hand-off document, from the clock arrivals and the path-class table."""

import argparse
import fnmatch
import os
import sys

CHECKS = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "checks")
sys.path.insert(0, CHECKS)
import layout_cells
import skew_schedule

DIRECTION = {
    ("register", "sram"): "into the SRAM: the early clock takes setup slack and gives hold slack",
    ("port", "sram"): "into the SRAM: the early clock takes setup slack and gives hold slack",
    ("sram", "register"): "out of the SRAM: the early clock gives setup slack and takes hold slack",
    ("sram", "port"): "out of the SRAM: the early clock gives setup slack and takes hold slack",
    ("register", "gate"): "into the SRAM's clock gate: the early clock takes setup slack and gives hold slack",
}


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def read_classes(path, faults):
    """Rows of the path-class table that have an SRAM at one end."""
    if not os.path.exists(path):
        faults.append(f"no path-class table {path}")
        return []
    with open(path) as f:
        lines = [line.rstrip("\n") for line in f if not line.startswith("#")]
    if not lines:
        faults.append(f"{path} is empty")
        return []
    header = lines[0].split("\t")
    if "sram_match" not in header:
        faults.append(f"{path} has no sram_match column")
        return []
    rows = [dict(zip(header, line.split("\t"))) for line in lines[1:]]
    return [row for row in rows if row["sram_match"] != "-" and row["mode"] == "func"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--schedule", required=True)
    parser.add_argument("--corner", nargs=3, action="append", metavar=("NAME", "ARRIVALS", "LOG"), required=True)
    parser.add_argument("--path-classes", required=True)
    parser.add_argument("--tolerance", type=float, default=15.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    schedule = skew_schedule.read_schedule(args.schedule)
    corners = [corner for corner, _, _ in args.corner]
    means = {}
    offsets = {}
    counts = {}
    sram_rows = set()
    gate_rows = set()
    for corner, arrivals, log in args.corner:
        pins, problems = layout_cells.read_arrivals(arrivals, log)
        faults += [f"{corner}: {problem}" for problem in problems]
        registers = [pin for pin in pins if pin["kind"] == "register" and pin["clock"] == "clk_core"]
        if not registers:
            faults.append(f"{corner}: no clk_core registers in {arrivals}")
            continue
        means[corner] = sum(pin["latency"] for pin in registers) / len(registers)
        counts[corner] = len(registers)
        targets = [pin for pin in pins if pin["kind"] in ("sram", "gate")] + [pin for pin in registers if pin["to_sram"] == "1"]
        covered = set()
        for row in schedule:
            match = skew_schedule.pattern(row["match"])
            matched = [pin for pin in targets if match.match(pin["instance"]) and pin["instance"] not in covered]
            if not matched:
                faults.append(f"{corner}: {row['element']} matches no SRAM clock pin and no register into an SRAM")
                continue
            covered.update(pin["instance"] for pin in matched)
            offsets[(row["element"], corner)] = [(pin["instance"], pin["latency"] - means[corner]) for pin in matched]
            if all(pin["kind"] in ("sram", "gate") for pin in matched):
                sram_rows.add(row["element"])
            if all(pin["kind"] == "gate" for pin in matched):
                gate_rows.add(row["element"])
        missing = [pin["instance"] for pin in targets if pin["instance"] not in covered]
        if missing:
            faults.append(f"{corner}: {len(missing)} pins that the schedule does not list, such as {missing[0]}")

    # Offsets against plan
    worst = 0.0
    errors = {}
    for row in schedule:
        for corner in corners:
            found = offsets.get((row["element"], corner))
            if not found:
                continue
            plan = float(row[f"{corner.lower()}_ps"])
            error = max(abs(offset - plan) for _, offset in found)
            errors[(row["element"], corner)] = error
            worst = max(worst, error)
            if error > args.tolerance:
                faults.append(f"{corner}: {row['element']} is {error:.1f} ps from its plan of {plan:.0f} ps")

    classes = read_classes(args.path_classes, faults)
    if not classes:
        faults.append(f"{args.path_classes} has no path class with an SRAM at one end")

    if faults:
        for fault in faults:
            print(f"FAIL skew view: {fault}")
        sys.exit(1)

    # Document
    sram_pins = sum(len(offsets[(element, corners[0])]) for element in sram_rows - gate_rows)
    gate_pins = sum(len(offsets[(element, corners[0])]) for element in gate_rows)
    title = "Venosa-HDR skew schedule"
    out = [f".. Generated by scripts/skew_schedule_view.py (make skew-view); edit the generator, not this file.", "",
           "=" * len(title), title, "=" * len(title), ""]
    out += [
        "This schedule is generated from the final layout by ``scripts/skew_schedule_view.py``, which",
        "``make skew-view`` runs. It reads the plan in ``checks/skew_schedule.tsv``, the clock arrivals",
        f"of the layout ({', '.join(arrivals for _, arrivals, _ in args.corner)}) and the path-class report",
        f"({args.path_classes}).",
        "",
        f"Venosa-HDR has one deliberate clock offset. Its {sram_pins} SRAM clock pins are clocked early against",
        "the mean arrival at the clk_core registers, so that hold at the SRAM inputs and setup on the",
        "SRAM read paths gain the offset, while the paths into the SRAMs give it up. Every other",
        "register, and in particular every register that launches into an SRAM, is held near the mean.",
        f"Each SRAM's clock comes from its own clock gate ({gate_pins} gates), whose clock pin is earlier",
        "still by the gate's own delay. The gates' enables, from the same registers as the SRAMs' enables,",
        "give up that offset in setup and gain it in hold.",
        "",
        "Latency is the mean of the early and late clock arrival at a pin, in func mode with extracted",
        "parasitics and the constraints' derates. An offset is a latency less the mean over the clk_core",
        "registers, "
        + " and ".join(f"{means[corner]:.1f} ps over {counts[corner]} registers at {corner}" for corner in corners)
        + f". Each achieved offset must be within {args.tolerance:.0f} ps of its plan at each corner.",
        "",
        "SRAM clock offsets",
        "==================",
        "",
    ]
    header = ["Element", "Instance"]
    for corner in corners:
        header += [f"Plan {corner} (ps)", f"Achieved {corner} (ps)", f"Error {corner} (ps)"]
    rows = []
    for row in schedule:
        if row["element"] not in sram_rows or not offsets.get((row["element"], corners[0])):
            continue
        for index, (instance, _) in enumerate(offsets[(row["element"], corners[0])]):
            cells = [row["element"], f"``{instance}``"]
            for corner in corners:
                plan = float(row[f"{corner.lower()}_ps"])
                offset = dict(offsets[(row["element"], corner)])[instance]
                cells += [f"{plan:+.0f}", f"{offset:+.1f}", f"{abs(offset - plan):.1f}"]
            rows.append(cells)
    out += list_table(header, rows)

    out += ["Registers held near the mean", "============================", "",
            "These registers launch into the SRAMs. Their plan is the mean register latency, and the table gives",
            "the spread of their offsets.", ""]
    header = ["Group", "Match", "Registers"]
    for corner in corners:
        header += [f"Offsets {corner} (ps)", f"Error {corner} (ps)"]
    rows = []
    for row in schedule:
        if row["element"] in sram_rows or not offsets.get((row["element"], corners[0])):
            continue
        cells = [row["element"], f"``{row['match']}``", str(len(offsets[(row["element"], corners[0])]))]
        for corner in corners:
            values = [offset for _, offset in offsets[(row["element"], corner)]]
            cells += [f"{min(values):+.1f} to {max(values):+.1f}", f"{errors[(row['element'], corner)]:.1f}"]
        rows.append(cells)
    out += list_table(header, rows)

    out += ["Paths served", "============", "",
            "Each path class below has an SRAM at one end. Its slack is that of its worst path, and the skew is",
            "the capture clock's latency less the launch clock's on that path, which is where the offset shows.",
            ""]
    rows = []
    by_class = {}
    for row in classes:
        by_class.setdefault(row["class"], {})[(row["corner"], row["check"])] = row
    for name, found in by_class.items():
        first = next(iter(found.values()))
        served = [entry["element"] for entry in schedule if entry["element"] in sram_rows
                  and any(fnmatch.fnmatchcase(instance, first["sram_match"])
                          for instance, _ in offsets.get((entry["element"], corners[0]), []))]
        direction = DIRECTION.get((first["launch_kind"], first["capture_kind"]), "")
        cells = [name, ", ".join(served) if len(served) < 3 else f"{served[0]} to {served[-1]}", direction]
        for corner, check in (("SS", "setup"), ("SS", "hold"), ("FF", "hold")):
            row = found.get((corner, check))
            if row is None or row["slack_ps"] == "-":
                cells.append("-")
                continue
            skew = float(row["capture_latency_ps"]) - float(row["launch_latency_ps"])
            cells.append(f"{float(row['slack_ps']):+.1f} (skew {skew:+.1f})")
        rows.append(cells)
    out += list_table(["Class", "SRAMs", "Direction", "Setup SS (ps)", "Hold SS (ps)", "Hold FF (ps)"], rows)

    out += ["The plan lists these paths for each offset:", ""]
    seen = []
    for row in schedule:
        if row["element"] in sram_rows and row["paths"] not in seen:
            seen.append(row["paths"])
            elements = [entry["element"] for entry in schedule if entry["paths"] == row["paths"] and entry["element"] in sram_rows]
            out.append(f"* {elements[0]} to {elements[-1]}: {row['paths']}." if len(elements) > 1
                       else f"* {elements[0]}: {row['paths']}.")
    out.append("")

    with open(args.out, "w") as f:
        f.write("\n".join(out))
    print(f"FIGURE skew_schedule_error_ps {worst:.1f}")
    print(f"PASS skew view: {args.out}, every offset within {args.tolerance:.0f} ps of plan")


if __name__ == "__main__":
    main()
