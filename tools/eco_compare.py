"""Point search of eqcheck between the release's synthesized netlist and the ECO's, as a plain list."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*$", re.S)
REGISTER = re.compile(r"^DFFHQNx\d+_ASAP7_75t_S?L$")
CLOCK_GATE = re.compile(r"^ICGx")
POINTS_LEFT = re.compile(r"\b(\d+) compare points seem to differ and (\d+) are not decided$")


def fail(message):
    sys.exit(f"eco_compare: FAULT {message}")


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    """Ports and cells of a flat netlist: (inputs, outputs, {cell: (master, {pin: net})})."""
    with open(path) as f:
        text = f.read()
    inputs, outputs, cells = set(), set(), {}
    for statement in text[text.index(";") + 1:text.rindex("endmodule")].split(";"):
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, high, low, name = declaration.groups()
            names = [name] if high is None else \
                [f"{name}[{i}]" for i in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            (inputs if kind == "input" else outputs).update(names)
            continue
        match = STATEMENT.match(statement)
        if match and match.group(1) not in ("wire", "assign", "module"):
            master, name, pins = match.groups()
            cells[clean(name)] = (master, {pin: clean(net) for pin, net in PIN.findall(pins)})
    return inputs, outputs, cells, text


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def golden_with_dummies(golden, candidate, path):
    """The release netlist with a register for each new one of the ECO netlist: same name and master, D tied
    low, clocked from the same port or clock gate. The point search refuses registers without partner."""
    golden_inputs, _, golden_cells, text = read_netlist(golden)
    candidate_inputs, _, candidate_cells, _ = read_netlist(candidate)
    registers = {name for name, (master, _) in golden_cells.items() if REGISTER.match(master)}
    new = sorted(name for name, (master, _) in candidate_cells.items()
                 if REGISTER.match(master) and name not in registers)
    gated = {pins.get("GCLK"): name for name, (master, pins) in candidate_cells.items() if CLOCK_GATE.match(master)}

    lines = []
    for index, name in enumerate(new):
        master, pins = candidate_cells[name]
        clock = pins.get("CLK")
        if clock in candidate_inputs and clock in golden_inputs:
            source = clock
        elif clock in gated and gated[clock] in golden_cells:
            source = golden_cells[gated[clock]][1].get("GCLK")
        else:
            source = None
        if not source:
            fail(f"new register {name}: its clock {clock} comes from neither a port nor a clock gate of the release")
        lines += [f"  wire eco_dummy_low_{index};", f"  wire eco_dummy_qn_{index};",
                  f"  TIELOx1_ASAP7_75t_L eco_dummy_tie_{index} (.L(eco_dummy_low_{index}));",
                  f"  {master} {verilog_name(name)}(.QN(eco_dummy_qn_{index}), .CLK({verilog_name(source)}), "
                  f".D(eco_dummy_low_{index}));"]
    end = text.rindex("endmodule")
    with open(path, "w") as f:
        f.write(text[:end] + "".join(line + "\n" for line in lines) + text[end:])
    return new


def job(libraries, clocks, constants, threads, wall):
    lines = ["input_paths: ['in/golden.v', 'in/candidate.v']",
             "verilog_design1_top: 'venosa_hdr'",
             "verilog_design2_top: 'venosa_hdr'",
             "liberty_files: [" + ", ".join(f"'{path}'" for path in libraries) + "]",
             "registers: paired",
             "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
             "constants: {" + ", ".join(f"{port}: {value}" for port, value in constants) + "}",
             "search: points",
             "max_reported_differences: 100000",
             "report_json: report.json",
             "log_file: eq.log",
             f"threads: {threads}",
             f"budget_wall_s: {wall}"]
    return "\n".join(lines) + "\n"


def differing_points(report, status):
    """The points that the search found different; anything but a complete search fails."""
    if report.get("exit_code") != status:
        fail(f"the report gives exit {report.get('exit_code')} and eqcheck ended with {status}")
    reasons = report.get("reasons")
    if status == 0 and report.get("verdict") == "EQUIVALENT" and not reasons:
        return []
    if status != 2:
        fail(f"eqcheck ended with exit {status} ({report.get('verdict')}: {report.get('why')}), "
             "where only exit 2 with points-left or exit 0 is read")
    if not isinstance(reasons, list) or len(reasons) != 1 or reasons[0].get("code") != "points-left":
        fail(f"exit 2 for other reasons than points-left: {json.dumps(reasons)[:400]}")
    reason = reasons[0]
    detail = POINTS_LEFT.search(reason.get("detail", ""))
    if not detail:
        fail(f"cannot read the reason '{reason.get('detail')}'")
    count, undecided = int(detail.group(1)), int(detail.group(2))
    if undecided:
        fail(f"{undecided} compare points are not decided")
    objects = reason.get("objects")
    if not isinstance(objects, list) or len(objects) != count or reason.get("objects_count") != count:
        fail(f"the reason lists {len(objects or [])} points of {count} ({reason.get('objects_count')} counted)")
    points = []
    for entry in objects:
        if not isinstance(entry, str) or not entry.startswith("differs "):
            fail(f"cannot read the point '{entry}'")
        points.append(entry[len("differs "):].strip())
    for design in report.get("designs", []):
        compare = design.get("compare_points", {})
        if compare.get("one_sided") != 0 or compare.get("common") != compare.get("collected"):
            fail(f"{design.get('role')}: {compare.get('one_sided')} compare points without partner")
    return points


def write_list(path, points, new, candidate):
    """Registers by name, outputs by port, and any other point as it is named."""
    _, outputs, cells, _ = read_netlist(candidate)
    with open(path, "w") as f:
        f.write("# Points of the ECO netlist that differ from the release's, from the equivalence point search\n")
        for point in sorted(points):
            name = point[:-len(":data")] if point.endswith(":data") else None
            if name in cells and REGISTER.match(cells[name][0]):
                f.write(f"register {name}\n")
            elif point in outputs:
                f.write(f"output {point}\n")
            else:
                f.write(f"point {point}\n")
        for name in new:
            f.write(f"new {name}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", required=True, help="synthesized netlist of the release")
    parser.add_argument("--candidate", required=True, help="synthesized netlist of the ECO")
    parser.add_argument("--libs", nargs="+", help="Liberty files")
    parser.add_argument("--folder", required=True, help="folder of the run, with its inputs in in/")
    parser.add_argument("--list", required=True, help="plain list of differing points and new registers")
    parser.add_argument("--read", action="store_true", help="read the folder's report.json and compare.status")
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_reg"])
    parser.add_argument("--constants", nargs="*", default=["scan_en=0"], help="PORT=VALUE")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=600)
    args = parser.parse_args()
    folder = os.path.realpath(args.folder)

    # eqcheck refuses paths through links and inputs in its own folder
    if not args.read:
        if not args.libs:
            fail("no Liberty files")
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(os.path.join(folder, "in"))
        shutil.copyfile(args.candidate, os.path.join(folder, "in", "candidate.v"))
        golden_with_dummies(args.golden, args.candidate, os.path.join(folder, "in", "golden.v"))
        with open(os.path.join(folder, "job.yaml"), "w") as f:
            f.write(job([os.path.realpath(path) for path in args.libs], args.clocks,
                        [constant.split("=", 1) for constant in args.constants], args.threads, args.wall))
        with open(os.path.join(folder, "compare.log"), "w") as log:
            try:
                result = subprocess.run([os.environ.get("EQCHECK", "eqcheck"), "--config", "job.yaml"], cwd=folder,
                                        stdout=log, stderr=subprocess.STDOUT)
            except OSError as error:
                fail(f"eqcheck did not run: {error}")
        with open(os.path.join(folder, "compare.status"), "w") as f:
            f.write(f"{result.returncode}\n")

    golden_cells, candidate_cells = read_netlist(args.golden)[2], read_netlist(args.candidate)[2]
    new = sorted(name for name, (master, _) in candidate_cells.items()
                 if REGISTER.match(master) and name not in golden_cells)
    try:
        with open(os.path.join(folder, "compare.status")) as f:
            status = int(f.read().strip())
        with open(os.path.join(folder, "report.json")) as f:
            report = json.load(f)
    except (OSError, ValueError) as error:
        fail(f"no report to read: {error}")
    points = differing_points(report, status)
    write_list(args.list, points, new, args.candidate)
    verdict = [line for line in open(os.path.join(folder, "eq.log")) if "Verdict:" in line] \
        if os.path.exists(os.path.join(folder, "eq.log")) else []
    if verdict:
        print(verdict[-1].split("[eqcheck] ")[-1].rstrip())
    print(f"eco_compare: {len(points)} points differ, {len(new)} new registers, 0 undecided")


if __name__ == "__main__":
    main()
