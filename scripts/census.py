"""Timing census of the 1.2 GHz grade: the report of the sessions at both grades' periods."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import census_flops

NUMBER = r"-?\d+(?:\.\d+)?"
LOG_FIGURES = {"clk_core_period_ps", "endpoints_failing", "tns_ps", "sta_tns_ps", "wns_ps"}
HEADERS = {
    "classes": ["class", "group", "slack_ps", "startpoint", "endpoint", "failing_endpoints"],
    "failing": ["slack_ps", "startpoint", "endpoint", "class", "units"],
    "fields": ["field", "bits", "reader", "failing_endpoints", "worst_slack_ps"],
    "worst": ["rank", "slack_ps", "startpoint", "endpoint", "class", "units"],
}
FIXED_BUDGETS = "364 ps in (pix_*), 409 ps out (win_*)"


def read_table(path, kind, faults):
    """Rows of one session table; every line must parse."""
    if not os.path.exists(path):
        faults.append(f"no table {path}")
        return []
    with open(path) as f:
        lines = [line.rstrip("\n") for line in f if not line.startswith("# ")]
    if not lines or lines[0].split("\t") != HEADERS[kind]:
        faults.append(f"{path}: no header line {' '.join(HEADERS[kind])}")
        return []
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        row = dict(zip(HEADERS[kind], fields))
        good = len(fields) == len(HEADERS[kind])
        if good and kind == "classes":
            good = row["group"] in ("census", "path") and (
                (re.fullmatch(NUMBER, row["slack_ps"]) and row["failing_endpoints"].isdigit())
                or (row["slack_ps"] == "-" and row["failing_endpoints"].startswith("not timed: ")))
        elif good and kind == "fields":
            good = (row["bits"].isdigit() and row["reader"] in ("merge", "corrector", "other")
                    and row["failing_endpoints"].isdigit() and re.fullmatch(rf"{NUMBER}|-", row["worst_slack_ps"]))
        elif good:
            good = bool(re.fullmatch(NUMBER, row["slack_ps"]) and row["class"] and row["units"]
                        and (kind != "worst" or row["rank"].isdigit()))
        if not good:
            faults.append(f"{path}: line {number} does not parse: {line[:100]}")
            continue
        rows.append(row)
    return rows


def read_session(period, folder, name, faults):
    """Figures and tables of one session; a session that did not finish is a fault."""
    session = {"period": period, "figures": {}}
    own = []
    log = os.path.join(folder, name + ".log")
    if not os.path.exists(log):
        faults.append(f"{name}: no log {log}")
        return None
    with open(log, errors="replace") as f:
        text = f.read()
    own += re.findall(r"^FAIL census: \S+: (.*)$", text, re.M)
    own += re.findall(r"^(?:Error|\[ERROR).*$", text, re.M)[:5]
    if text.count("STA-1652"):
        own.append(f"{text.count('STA-1652')} SPEF nodes did not land on the layout's pins (STA-1652)")
    for line in re.findall(r"^census: .*$", text, re.M):
        match = re.fullmatch(rf"census: (\w+) ({NUMBER})", line)
        if match and match.group(1) in LOG_FIGURES:
            session["figures"][match.group(1)] = float(match.group(2))
        elif not re.fullmatch(rf"census: {re.escape(name)} written to \S+", line):
            own.append(f"a log line that does not parse: {line[:100]}")
    if not re.search(rf"^census: {re.escape(name)} written to ", text, re.M):
        own.append(f"the session of {log} did not finish")
    missing = LOG_FIGURES - set(session["figures"])
    if missing and not own:
        own.append(f"the log lacks {', '.join(sorted(missing))}")
    if own:
        faults += [f"{name}: {fault}" for fault in own]
        return None

    for kind in HEADERS:
        session[kind] = read_table(os.path.join(folder, f"{name}.{kind}.tsv"), kind, faults)
    with open(os.path.join(folder, f"{name}.classes.tsv")) if session["classes"] else open(os.devnull) as f:
        session["inputs"] = next((line[2:].strip() for line in f if line.startswith("# ")), "")
    figures = session["figures"]
    if figures["clk_core_period_ps"] != period:
        faults.append(f"{name}: clk_core is {figures['clk_core_period_ps']} ps, not {period}")
    if len(session["failing"]) != figures["endpoints_failing"]:
        faults.append(f"{name}: {len(session['failing'])} failing endpoints listed, "
                      f"{figures['endpoints_failing']:.0f} counted")
    if len({row["endpoint"] for row in session["failing"]}) != len(session["failing"]):
        faults.append(f"{name}: an endpoint is listed twice")
    # The timer's own TNS sums every failing endpoint, so a list cut short shows here.
    if abs(figures["tns_ps"] - figures["sta_tns_ps"]) > 1.0:
        faults.append(f"{name}: the listed endpoints sum to {figures['tns_ps']} ps, the timer's TNS is "
                      f"{figures['sta_tns_ps']} ps")
    if len(session["worst"]) != 10:
        faults.append(f"{name}: {len(session['worst'])} worst paths, not 10")
    classes = {row["class"] for row in session["classes"]}
    for row in session["failing"] + session["worst"]:
        if row["class"] not in classes and row["class"] != "other":
            faults.append(f"{name}: {row['endpoint']} is put in class {row['class']}, which the session does not have")
    for row in session["classes"]:
        by_worst = sum(1 for failing in session["failing"] if failing["class"] == row["class"])
        if row["slack_ps"] != "-" and int(row["failing_endpoints"]) < by_worst:
            faults.append(f"{name}: class {row['class']} counts {row['failing_endpoints']} failing endpoints, "
                          f"fewer than the {by_worst} whose worst path it holds")
    return session


def read_utilization(path, faults):
    figures = {}
    if not os.path.exists(path):
        faults.append(f"utilization: no report {path}")
        return figures
    with open(path) as f:
        text = f.read()
    for key, label in (("core", "core (box of the rows)"), ("cells", "standard cells"), ("macros", "macros")):
        match = re.search(rf"^{re.escape(label)}\s+({NUMBER}) um2", text, re.M)
        if match:
            figures[key] = float(match.group(1))
    match = re.search(rf"^utilization\s+({NUMBER}) %", text, re.M)
    if match:
        figures["utilization"] = float(match.group(1))
    if len(figures) != 4:
        faults.append(f"utilization: {path} lacks its core, cells, macros or utilization line")
        return {}
    return figures


def slack(value):
    return "-" if value == "-" else f"{float(value):+.1f}"


def report(args):
    faults = []
    sessions = {}
    for period, folder, name in args.session:
        sessions[int(period)] = read_session(int(period), folder, name, faults)
    grade, base = sessions.get(args.grade), sessions.get(args.base)
    if args.grade not in sessions or args.base not in sessions:
        faults.append(f"the sessions at {args.grade} and at {args.base} ps are both needed")
    utilization = read_utilization(args.utilization, faults)
    try:
        lanes = census_flops.lanes(args.rtl)
        readers = census_flops.field_readers(args.rtl)
        flop_area, flop_lef = census_flops.flop_area(args.lef)
    except (OSError, ValueError, KeyError) as error:
        faults.append(f"flip-flop estimate: {error}")
        lanes = None

    out = [f"Timing census of the 1.2 GHz grade, func mode at SS", ""]
    out.append("Generated by scripts/census.py from the sessions of flow/census.tcl (make census).")
    if grade and base:
        out += [session["inputs"] for session in (base, grade)]
        out += ["",
                f"The sessions read each grade's functional SDC at {args.base} and {args.grade} ps, written by",
                "scripts/constraints.py from one source, so they differ only in the clk_core period. The reset and",
                "register-crossing set_max_delay bounds are derived from the period and follow it. The port budgets",
                f"are absolute and stay at {FIXED_BUDGETS}.", ""]

        # Class table
        out.append(f"{'class':28s} {'group':6s} {'slack ' + str(args.base):>11s} {'slack ' + str(args.grade):>11s} "
                   f"{'shift':>7s} {'failing':>8s} {'by worst':>8s}  worst path at {args.grade} ps")
        base_rows = {row["class"]: row for row in base["classes"]}
        by_worst = {}
        for row in grade["failing"]:
            by_worst[row["class"]] = by_worst.get(row["class"], 0) + 1
        for row in grade["classes"]:
            before = base_rows.get(row["class"], {}).get("slack_ps", "-")
            if row["slack_ps"] == "-":
                out.append(f"{row['class']:28s} {row['group']:6s} {row['failing_endpoints']}")
                continue
            shift = f"{float(row['slack_ps']) - float(before):+7.1f}" if before != "-" else "-"
            out.append(f"{row['class']:28s} {row['group']:6s} {slack(before):>11s} {slack(row['slack_ps']):>11s} "
                       f"{shift:>7s} {row['failing_endpoints']:>8s} {by_worst.get(row['class'], 0):>8d}  "
                       f"{row['startpoint']} -> {row['endpoint']}")
        other = {}
        for row in grade["failing"]:
            if row["class"] == "other":
                other[row["units"]] = other.get(row["units"], 0) + 1
        out.append(f"{'other':28s} {'':6s} {'':>11s} {'':>11s} {'':>7s} {'':>8s} {sum(other.values()):>8d}  "
                   + (", ".join(f"{units} {count}" for units, count in sorted(other.items())) or "none"))
        assigned = sum(by_worst.values())
        if assigned != len(grade["failing"]):
            faults.append("the failing endpoints by worst path do not add up to the total")
        out += ["", "'failing' counts the endpoints with at least one failing path in the class, so an endpoint",
                "can count in several classes. 'by worst' puts each failing endpoint in the first class that",
                "holds its worst path (census classes first), so that column adds up to the total.", ""]
        for period, session in ((args.base, base), (args.grade, grade)):
            figures = session["figures"]
            out.append(f"at {period} ps: {figures['endpoints_failing']:.0f} failing endpoints, "
                       f"WNS {figures['wns_ps']:+.1f} ps, TNS {figures['tns_ps']:.1f} ps")

        # Worst ten
        out += ["", f"Ten worst setup paths at {args.grade} ps, one per endpoint", ""]
        out.append(f"{'rank':>4s} {'slack':>7s}  {'class':26s} {'startpoint':48s} endpoint")
        for row in grade["worst"]:
            out.append(f"{row['rank']:>4s} {float(row['slack_ps']):+7.1f}  {row['class']:26s} {row['startpoint']:48s} "
                       f"{row['endpoint']}")

        # Configuration fields
        out += ["", f"Configuration fields with failing paths at {args.grade} ps", ""]
        out.append(f"{'field':18s} {'bits':>4s} {'reader':9s} {'failing':>7s} {'worst':>7s}")
        failing_fields = [row for row in grade["fields"] if int(row["failing_endpoints"]) > 0]
        for row in failing_fields:
            out.append(f"{row['field']:18s} {row['bits']:>4s} {row['reader']:9s} {row['failing_endpoints']:>7s} "
                       f"{slack(row['worst_slack_ps']):>7s}")
        if not failing_fields:
            out.append("none")

    if grade and lanes and utilization:
        out += flop_estimate(args, grade, lanes, readers, flop_area, flop_lef, utilization, faults)

    out.append("")
    out += [f"fault: {fault}" for fault in faults]
    out.append("PASS" if not faults else "FAIL")
    with open(args.report, "w") as f:
        f.write("\n".join(out) + "\n")
    if faults:
        for fault in faults:
            print(f"FAIL census: {fault}")
        sys.exit(1)
    print(f"PASS census: {len(grade['failing'])} failing endpoints at {args.grade} ps, report {args.report}")


def flop_estimate(args, grade, lanes, readers, flop_area, flop_lef, utilization, faults):
    out = ["", "Flip-flops of the candidate fixes", ""]
    out.append(f"Lanes from the RTL: {lanes['merge']} merge lanes (hdr_merge), {lanes['corrector']} corrector lanes "
               f"(CORRECTOR_LANES). Area per flip-flop: {census_flops.SCAN_FLOP}, {flop_area:.4f} um2 (SIZE in {flop_lef}).")
    out.append("")

    # Fix 1
    copies = []
    for row in grade["fields"]:
        if int(row["failing_endpoints"]) == 0:
            continue
        if row["reader"] == "other" or row["field"] not in readers or readers[row["field"]][0] != row["reader"]:
            faults.append(f"fix 1: {row['field']} fails into the {row['reader']}, where no lane copy is defined")
            continue
        bits = readers[row["field"]][1]
        if bits != int(row["bits"]):
            faults.append(f"fix 1: {row['field']} has {bits} bits in the RTL and {row['bits']} in the layout")
        copies.append((row["field"], bits, lanes[row["reader"]], row["reader"]))
    fix1 = sum(bits * count for _, bits, count, _ in copies)
    out.append("Fix 1, a copy of each failing field in each lane that reads it: "
               + (" + ".join(f"{field} {bits} x {count} {reader}" for field, bits, count, reader in copies) or "none")
               + f" = {fix1} flip-flops")

    # Fix 2
    fix2 = 0
    out.append("Fix 2, one more stage at each failing lane stage:")
    failing_stages = [row for row in grade["classes"] if row["group"] == "census" and not row["class"].startswith(
        "configuration_") and row["failing_endpoints"].isdigit() and int(row["failing_endpoints"]) > 0]
    cut_classes = {row["class"] for row in failing_stages}
    for row in failing_stages:
        shared = census_flops.SAME_STAGE.get(row["class"])
        if shared in cut_classes:
            out.append(f"  {row['class']}: cut with {shared}, in the same stage")
            continue
        if shared:
            row = dict(row, **{"class": shared})
        if row["class"] not in census_flops.STAGE_CUTS:
            out.append(f"  {row['class']}: no stage cut is defined; left to fix 3")
            continue
        cut = census_flops.STAGE_CUTS[row["class"]]
        try:
            bits, terms = census_flops.stage_bits(args.rtl, row["class"])
            tags = census_flops.tag_bits(args.rtl, row["class"])
        except (OSError, ValueError) as error:
            faults.append(f"fix 2: {row['class']}: {error}")
            continue
        count = lanes[cut["unit"]]
        flops = bits * count + tags
        fix2 += flops
        out.append(f"  {row['class']}: ({'; '.join(terms)}) = {bits} a lane x {count} + {tags} tag bit(s) "
                   f"= {flops} flip-flops, {flops * flop_area:.1f} um2")
    if not failing_stages:
        out.append("  none")
    merge_cuts = sum(1 for name in cut_classes if name in census_flops.STAGE_CUTS
                     and census_flops.STAGE_CUTS[name]["unit"] == "merge")
    out.append(f"  total {fix2} flip-flops; {merge_cuts} merge stage(s) cut, each a cycle more merge latency")
    out.append("Fix 3, SLVT on the failing cones: no flip-flops")

    # Room on the outline
    core, placed = utilization["core"], utilization["cells"] + utilization["macros"]
    room = (args.target + 1.0) / 100.0 * core - placed
    out += ["", f"Room on the outline: the utilization check counts (standard cells + macros) / core at the "
            f"floorplan ({args.utilization}).",
            f"core {core:.1f} um2, cells {utilization['cells']:.1f} um2, macros {utilization['macros']:.1f} um2, "
            f"utilization {utilization['utilization']:.2f}%.",
            f"Within one point of {args.target:.0f}%: {args.target + 1.0:.0f}% x {core:.1f} - {placed:.1f} = "
            f"{room:.1f} um2, or {int(room // flop_area)} scan flip-flops.", ""]
    out.append(f"{'fix':30s} {'flip-flops':>10s} {'um2':>8s} {'utilization':>11s} {'room left':>9s}")
    for label, flops in (("1 configuration copies", fix1), ("2 stage cuts", fix2), ("1 and 2", fix1 + fix2),
                         ("3 Vt swap", 0)):
        area = flops * flop_area
        out.append(f"{label:30s} {flops:10d} {area:8.1f} {100.0 * (placed + area) / core:10.2f}% "
                   f"{room - area:+9.1f}")
    return out


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    summary = commands.add_parser("report", help="the census report of the sessions")
    summary.add_argument("--session", nargs=3, action="append", required=True, metavar=("PERIOD", "FOLDER", "NAME"))
    summary.add_argument("--grade", type=int, default=833)
    summary.add_argument("--base", type=int, default=909)
    summary.add_argument("--rtl", required=True)
    summary.add_argument("--lef", nargs="+", required=True)
    summary.add_argument("--utilization", required=True, help="report of checks/utilization.py")
    summary.add_argument("--target", type=float, default=54.0)
    summary.add_argument("--report", required=True)
    args = parser.parse_args()
    report(args)


if __name__ == "__main__":
    main()
