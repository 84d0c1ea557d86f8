"""Worst slack of each path class on the final layout, from the timing sessions' tables."""

import argparse
import os
import re
import sys

# Setup is judged at SS, hold at SS and FF, as the specification sets them, and
# hold also at any other corner that a mode has a session at.
WANTED = {("SS", "setup"), ("SS", "hold"), ("FF", "hold")}
CORNER_ORDER = {"SS": 0, "TT": 1, "FF": 2}


def read_session(path, log):
    """Header facts and rows of one mode and corner; a session that did not finish is a fault."""
    faults = []
    if not os.path.exists(log):
        return {}, [], [f"no log {log}"]
    with open(log, errors="replace") as f:
        text = f.read()
    faults += re.findall(r"^FAIL path classes: \S+: (.*)$", text, re.M)
    faults += re.findall(r"^(?:Error|\[ERROR).*$", text, re.M)[:5]
    lost = text.count("STA-1652")
    if lost:
        faults.append(f"{lost} SPEF nodes did not land on the layout's pins (STA-1652)")
    if "path classes: " not in text or " written to " not in text:
        faults.append(f"the session of {log} did not finish")
    if faults or not os.path.exists(path):
        return {}, [], faults or [f"no table {path}"]

    facts = {"scan_enable": {}}
    for figure, value, pin in re.findall(r"^scan enable: (\S+) (\S+) (\S+)$", text, re.M):
        facts["scan_enable"][figure] = (value, pin)
    rows = []
    with open(path) as f:
        lines = [line.rstrip("\n") for line in f]
    for line in lines:
        if line.startswith("# mean latency of "):
            match = re.match(r"# mean latency of (\S+) over (\d+) registers (\S+) ps", line)
            facts["mean"] = (match.group(1), int(match.group(2)), float(match.group(3)))
        elif line.startswith("# worst setup "):
            match = re.match(r"# worst setup (\S+) ps, worst hold (\S+) ps", line)
            facts["worst"] = (float(match.group(1)), float(match.group(2)))
        elif line.startswith("# mode "):
            facts["inputs"] = line[2:]
    body = [line for line in lines if not line.startswith("#")]
    if not body:
        return facts, [], [f"{path} has no header line"]
    header = body[0].split("\t")
    for line in body[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            faults.append(f"{path}: a line of {len(fields)} fields: {line[:80]}")
            continue
        rows.append(dict(zip(header, fields)))
    if "mean" not in facts or "worst" not in facts:
        faults.append(f"{path} lacks its mean latency or worst slack")
    return facts, rows, faults


def read_worst(path, count, faults):
    rows = []
    if not os.path.exists(path):
        faults.append(f"worst paths: no table {path}")
        return rows
    with open(path) as f:
        header = f.readline().rstrip("\n").split("\t")
        for line in f:
            fields = line.rstrip("\n").split("\t")
            row = dict(zip(header, fields))
            if len(fields) != len(header) or not re.fullmatch(r"-?\d+(\.\d+)?", row["slack_ps"]):
                faults.append(f"worst paths: {path} has a line that does not parse: {line.strip()[:80]}")
                continue
            rows.append(row)
    if len(rows) != int(count):
        faults.append(f"worst paths: {path} lists {len(rows)} paths, not {count}")
    return rows


def slack_text(row):
    if row["slack_ps"] == "-":
        return "-"
    slack = float(row["slack_ps"])
    return f"{slack:+.1f}" + ("  VIOLATED" if slack < 0 else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", nargs=4, action="append", required=True, metavar=("MODE", "CORNER", "TABLE", "LOG"))
    parser.add_argument("--worst", nargs=2, required=True, metavar=("TABLE", "COUNT"))
    parser.add_argument("--folder", required=True, help="folder of the sessions' path reports")
    parser.add_argument("--report", required=True)
    parser.add_argument("--table", required=True, help="merged table for other reports")
    args = parser.parse_args()

    faults = []
    sessions = {}
    for mode, corner, table, log in args.session:
        facts, rows, problems = read_session(table, log)
        faults += [f"{mode} {corner}: {problem}" for problem in problems]
        sessions[(mode, corner)] = (facts, rows)

    # Every shift session reports the scan-enable distribution
    enable_figures = ["se_pins", "buffers", "earliest_ps", "latest_ps", "worst_slew_ps"]
    for (mode, corner), (facts, rows) in sessions.items():
        found = facts.get("scan_enable", {})
        if mode == "shift" and rows and sorted(found) != sorted(enable_figures):
            faults.append(f"{mode} {corner}: the scan-enable figures are not all in the session's log "
                          f"(found {', '.join(sorted(found)) or 'none'})")

    # Every class of a mode needs its wanted rows, each with a path or a stated reason
    classes = {}
    for (mode, corner), (facts, rows) in sessions.items():
        for row in rows:
            classes.setdefault((mode, row["class"]), {})[(corner, row["check"])] = row
    if not classes:
        faults.append("no path class in any session")
    lines_out = []
    wanted = {}
    for mode, corner in sessions:
        wanted.setdefault(mode, set(WANTED))
        if corner not in ("SS", "FF"):
            wanted[mode].add((corner, "hold"))
    for (mode, name), found in classes.items():
        for corner, check in sorted(wanted[mode], key=lambda want: (want[1] != "setup", CORNER_ORDER.get(want[0], 3))):
            row = found.get((corner, check))
            if row is None:
                faults.append(f"class {name} has no {check} line at {corner} in {mode}")
                continue
            if row["slack_ps"] == "-" and not row["report"].startswith("not timed: "):
                faults.append(f"class {name}: {check} at {corner} in {mode} has no path and no reason")
                continue
            lines_out.append(row)

    out = [
        "Worst slack by path class, final layout",
        "",
        f"Generated by scripts/path_classes.py from the sessions of flow/path_classes.tcl (make path-classes).",
        "Slack and latency in ps. Latency is the mean of the early and late clock arrival at the pin.",
        "Each line's full path is in the report named in its last column, under " + args.folder + ".",
        "",
    ]
    for (mode, corner), (facts, _) in sessions.items():
        if "inputs" in facts:
            out.append(f"{facts['inputs']}")
            clock, count, mean = facts["mean"]
            setup, hold = facts["worst"]
            out.append(f"  mean latency of {clock} over {count} registers {mean:.1f}, "
                       f"worst setup {setup:+.1f}, worst hold {hold:+.1f}")
    out.append("")
    out.append(f"{'class':22s} {'mode':5s} {'corner':6s} {'check':5s} {'slack':>16s}  {'startpoint':58s} {'endpoint':58s} report")
    for row in lines_out:
        if row["slack_ps"] == "-":
            out.append(f"{row['class']:22s} {row['mode']:5s} {row['corner']:6s} {row['check']:5s} {'-':>16s}  {row['report']}")
        else:
            out.append(f"{row['class']:22s} {row['mode']:5s} {row['corner']:6s} {row['check']:5s} {slack_text(row):>16s}  "
                       f"{row['startpoint']:58s} {row['endpoint']:58s} {row['report']}")

    # Clock latency at both ends of the worst SRAM paths
    out += ["", "Clock latency at both ends of the worst path of each SRAM class, against the mode's mean register "
            "latency", "(skew = capture latency - launch latency; it adds to setup slack and takes from hold slack)", ""]
    out.append(f"{'class':22s} {'corner':6s} {'check':5s} {'slack':>8s} {'launch':>8s} {'capture':>8s} {'mean':>7s} "
               f"{'sram-mean':>9s} {'reg-mean':>8s} {'skew':>7s}")
    for row in lines_out:
        kinds = {row["launch_kind"], row["capture_kind"]}
        if row["slack_ps"] == "-" or not ("sram" in kinds or ("gate" in kinds and row["sram_match"] != "-")):
            continue
        mean = sessions[(row["mode"], row["corner"])][0]["mean"][2]
        launch = float(row["launch_latency_ps"])
        capture = float(row["capture_latency_ps"])
        sram = launch if row["launch_kind"] in ("sram", "gate") else capture
        register = capture if row["launch_kind"] in ("sram", "gate") else launch
        out.append(f"{row['class']:22s} {row['corner']:6s} {row['check']:5s} {float(row['slack_ps']):+8.1f} "
                   f"{launch:8.1f} {capture:8.1f} {mean:7.1f} {sram - mean:+9.1f} {register - mean:+8.1f} "
                   f"{capture - launch:+7.1f}")

    # Scan-enable distribution
    out += ["", "Scan-enable distribution in shift: delay from the scan_en port to the SE pins of the scan flip-flops",
            "and clock gates, worst slew on its nets, and the buffers between port and pins", ""]
    out.append(f"{'corner':6s} {'SE pins':>7s} {'buffers':>7s} {'earliest':>8s} {'latest':>8s} {'slew':>7s}  "
               f"earliest and latest pin, pin of worst slew")
    for (mode, corner), (facts, _) in sessions.items():
        found = facts.get("scan_enable", {})
        if mode != "shift" or sorted(found) != sorted(enable_figures):
            continue
        out.append(f"{corner:6s} {found['se_pins'][0]:>7s} {found['buffers'][0]:>7s} {found['earliest_ps'][0]:>8s} "
                   f"{found['latest_ps'][0]:>8s} {found['worst_slew_ps'][0]:>7s}  {found['earliest_ps'][1]} "
                   f"{found['latest_ps'][1]} {found['worst_slew_ps'][1]}")

    # Worst setup paths
    worst_rows = read_worst(*args.worst, faults)
    out += ["", "Worst setup paths, func mode at SS, one per endpoint", ""]
    out.append(f"{'rank':>4s} {'slack':>8s}  {'class':28s} {'startpoint':48s} {'endpoint':62s} report")
    for row in worst_rows:
        out.append(f"{row['rank']:>4s} {float(row['slack_ps']):+8.1f}  {row['class']:28s} {row['startpoint']:48s} "
                   f"{row['endpoint']:62s} {row['report']}")

    out.append("")
    out += [f"fault: {fault}" for fault in faults]
    out.append("PASS" if not faults else "FAIL")
    with open(args.report, "w") as f:
        f.write("\n".join(out) + "\n")

    fields = ["class", "mode", "corner", "check", "slack_ps", "startpoint", "endpoint", "launch_kind",
              "launch_latency_ps", "capture_kind", "capture_latency_ps", "sram_match", "report"]
    with open(args.table, "w") as f:
        f.write("# Generated by scripts/path_classes.py (make path-classes)\n")
        f.write("\t".join(fields) + "\n")
        for row in lines_out:
            f.write("\t".join(row[field] for field in fields) + "\n")

    if faults:
        for fault in faults:
            print(f"FAIL path classes: {fault}")
        sys.exit(1)
    print(f"PASS path classes: {len(lines_out)} lines from {len(sessions)} sessions, report {args.report}")


if __name__ == "__main__":
    main()
