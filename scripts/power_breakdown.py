#!/usr/bin/env python3
"""The sign-off's workload power by part, by SRAM macro and by unit:
python3 scripts/power_breakdown.py --signoff FOLDER --netlist NETLIST --limits LIMITS [--table TSV]

The parts come from the sign-off's report (power_mw and its macro, clock, sequential, combinational
and leakage figures). Each macro's own power comes from the sign-off's per-instance table, and the
sign-off adds to it the limits' power figure of its master (macro_mw), so the two are shown apart.
The standard cells are split by unit: a cell on the clock network (found from the clock ports
through buffers, inverters and clock gates to the clock pins) counts as clock tree; a cell whose
instance name carries the RTL hierarchy counts for that unit; every other cell (a synthesized gate
of the flat netlist, a repair or hold buffer) counts for the unit that most of the cells it drives
belong to, found forwards through other such cells. The breakdown fails when a row cannot be read,
when the per-instance table and the report disagree, or when a cell cannot be given a unit."""

import argparse
import collections
import glob
import json
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from netlist import lef_macros  # noqa: E402

CLOCK_PORTS = ("clk_core", "clk_reg")
# Report figures (mW) of the parts, in the order they are printed
PARTS = [("macro_power_mw", "SRAM macros, limits' figures included"),
         ("clock_power_mw", "clock tree"),
         ("sequential_power_mw", "sequential cells"),
         ("combinational_power_mw", "combinational cells"),
         ("power_mw", "total (power_mw)"),
         ("leakage_power_mw", "of which leakage")]
# The report and the per-instance table agree to this much (mW): the report's figures are the
# same sums, rounded in the last digits
AGREE_MW = 0.01
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
# Units, in print order: a hierarchy prefix and its row's name
UNITS = [("u_align.", "alignment buffer (u_align)"),
         ("u_framer.", "framer (u_framer)"),
         ("u_merge.", "HDR merge (u_merge)"),
         ("u_back_end.u_scheduler.", "pool scheduler (u_scheduler)"),
         ("u_back_end.u_pool.", "line pool (u_pool)"),
         ("u_back_end.u_corrector.", "defect corrector (u_corrector)"),
         ("u_back_end.u_binner.", "binner (u_binner)"),
         ("u_back_end.u_statistics.", "statistics (u_statistics)"),
         ("u_back_end.u_sequencer.", "sequencer (u_sequencer)"),
         ("u_back_end.g_window", "window outputs (u_back_end.g_window)"),
         ("u_back_end.", "back end, other (u_back_end)"),
         ("u_reg_file.", "register file (u_reg_file)"),
         ("u_reg_port.", "register port (u_reg_port)"),
         ("u_core_reset_sync.", "reset synchronizers"),
         ("u_reg_reset_sync.", "reset synchronizers"),
         ("g_spare_", "spare cells"),
         ("PORTS", "output ports"),
         ("CLOCK", "clock tree")]
NO_POWER = re.compile(r"^(FILLER|TAPCELL|DECAP)")


class Unusable(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the sign-off's output folder of one configuration")
    parser.add_argument("--netlist", required=True, help="the layout's final netlist, as the sign-off read it")
    parser.add_argument("--limits", required=True, help="the configuration's limits file, for macro_mw")
    parser.add_argument("--lef", nargs="*", help="LEFs of the cells (default: the kit's cell and SRAM LEFs)")
    parser.add_argument("--top", default="venosa_hdr")
    parser.add_argument("--table", help="write the figures here as TSV (section, row, column, value)")
    return parser.parse_args()


# Sign-off outputs

def read_report(path):
    try:
        with open(path) as f:
            figures = json.load(f)["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise Unusable(f"{path}: no figures ({error})")
    values = {}
    for key, _ in PARTS:
        value = figures.get(key)
        if isinstance(value, dict):
            value = value.get("value")
        if not isinstance(value, (int, float)):
            raise Unusable(f"{path}: no figure {key}")
        values[key] = float(value)
    return values


def read_instances(path):
    """{instance: (cell, internal, switching, leakage, total)} in mW"""
    rows = {}
    with open(path) as f:
        header = f.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Unusable(f"{path}: unexpected header {header}")
        for number, line in enumerate(f, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Unusable(f"{path} line {number}: unreadable row {line.strip()}")
            try:
                watts = [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                raise Unusable(f"{path} line {number}: unreadable row {line.strip()}")
            if abs(sum(watts[:3]) - watts[3]) > 1e-9 + 1e-6 * abs(watts[3]):
                raise Unusable(f"{path} line {number}: parts do not add up to the total")
            if fields[0] in rows:
                raise Unusable(f"{path} line {number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], *watts)
    if not rows:
        raise Unusable(f"{path}: no rows")
    return rows


def macro_figures(path):
    try:
        with open(path, "rb") as f:
            limits = tomllib.load(f)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unusable(f"{path}: unreadable ({error})")
    figures = limits.get("power", {}).get("macro_mw", {})
    if not figures:
        raise Unusable(f"{path}: no [power] macro_mw")
    return {name: float(value) for name, value in figures.items()}


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+|[().,;{}]")


def tokens(text):
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read_netlist(path, top, masters):
    """{instance: (master, {pin: net})} of the top module of a flat netlist, and its output ports"""
    with open(path) as f:
        text = f.read()
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        raise Unusable(f"{path}: no module {top}")
    end = text.find("\nendmodule", start.end())
    body = text[start.end():end if end >= 0 else len(text)]
    instances = {}
    outputs = set()
    for statement in body.split(";")[1:]:
        words = list(tokens(statement))
        if not words:
            continue
        if words[0] in ("input", "inout", "wire", "assign"):
            continue
        if words[0] == "output":
            outputs.update(word for word in words[1:] if word not in "[]:,")
            continue
        if words[0] not in masters:
            raise Unusable(f"{path}: statement of unknown kind: {' '.join(words[:6])}")
        if len(words) < 3 or words[2] != "(":
            raise Unusable(f"{path}: unreadable instance: {' '.join(words[:6])}")
        pins = {}
        rest = words[3:]
        index = 0
        while index < len(rest):
            if rest[index] in (",", ")"):
                index += 1
                continue
            if rest[index] != "." and not rest[index].startswith("."):
                raise Unusable(f"{path}: unreadable connection of {words[1]}: {' '.join(rest[index:index + 4])}")
            index += 1
            pin = rest[index]
            if rest[index + 1] != "(":
                raise Unusable(f"{path}: unreadable connection of {words[1]} pin {pin}")
            if rest[index + 2] == ")":
                index += 3
                continue
            if rest[index + 2] == "{":
                # A bus pin joined to a concatenation, most significant bit first
                close = rest.index("}", index + 2)
                bits = [word for word in rest[index + 3:close] if word != ","]
                for bit, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{bit}]"] = net
                if rest[close + 1] != ")":
                    raise Unusable(f"{path}: unreadable bus connection of {words[1]} pin {pin}")
                index = close + 2
                continue
            pins[pin] = rest[index + 2]
            if rest[index + 3] != ")":
                raise Unusable(f"{path}: pin {pin} of {words[1]} joins more than one net")
            index += 4
        instances[words[1]] = (words[0], pins)
    if not instances:
        raise Unusable(f"{path}: no instances in {top}")
    return instances, outputs


class Design:
    def __init__(self, instances, outputs, masters):
        self.instances = instances
        self.masters = masters
        self.sinks = collections.defaultdict(list)
        self.drives = collections.defaultdict(list)
        for name, (master, pins) in instances.items():
            directions = masters[master]["pins"]
            for pin, net in pins.items():
                if pin not in directions:
                    raise Unusable(f"{name}: pin {pin} is not a pin of {master}")
                if directions[pin] == "OUTPUT":
                    self.drives[name].append(net)
                else:
                    self.sinks[net].append((name, pin))
        self.outputs = outputs

    def clock_network(self):
        """Cells that carry a clock from the clock ports to clock pins"""
        found = set()
        nets = list(CLOCK_PORTS)
        seen = set(nets)
        while nets:
            net = nets.pop()
            for name, pin in self.sinks.get(net, []):
                master = self.instances[name][0]
                if name in found:
                    continue
                carries = (CLOCK_GATE.match(master) and pin == "CLK") or \
                    (CLOCK_BUFFER.match(master) and not SEQUENTIAL.match(master))
                if not carries:
                    continue
                found.add(name)
                for out in self.drives[name]:
                    if out not in seen:
                        seen.add(out)
                        nets.append(out)
        return found


def own_unit(name):
    for prefix, row in UNITS:
        if name.startswith(prefix):
            return row
    return None


def units(design, clock):
    """The unit of every cell: its own, or that of the cells it drives"""
    found = {}
    for name in design.instances:
        if name in clock:
            found[name] = "clock tree"
        elif "." in name or name.startswith("g_spare_"):
            unit = own_unit(name)
            if unit is None:
                raise Unusable(f"instance {name} lies in no known unit")
            found[name] = unit
    # Forwards from each remaining cell, in reverse order of depth: a cell takes the unit that
    # most of its loads have, ties to the first in print order
    order = [row for _, row in UNITS]
    pending = [name for name in design.instances if name not in found]
    state = {}
    for start in pending:
        stack = [start]
        while stack:
            name = stack[-1]
            if name in found:
                stack.pop()
                continue
            if state.get(name) == "open":
                votes = collections.Counter()
                for net in design.drives[name]:
                    if net.split("[")[0] in design.outputs:
                        votes["output ports"] += 1
                    for load, _ in design.sinks.get(net, []):
                        if found.get(load) and found[load] != "none":
                            votes[found[load]] += 1
                if votes:
                    best = max(votes.values())
                    found[name] = min((unit for unit, count in votes.items() if count == best), key=order.index)
                else:
                    found[name] = "none"
                stack.pop()
                continue
            state[name] = "open"
            for net in design.drives[name]:
                for load, _ in design.sinks.get(net, []):
                    if load not in found and state.get(load) != "open":
                        stack.append(load)
    return found


def main():
    args = arguments()
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    lefs = args.lef or sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))) \
        + [os.path.join(platform, "lef", "fakeram_256x128.lef")]
    try:
        report = read_report(os.path.join(args.signoff, "report.json"))
        rows = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
        figures = macro_figures(args.limits)
        masters = lef_macros(lefs)
        instances, outputs = read_netlist(args.netlist, args.top, masters)
        design = Design(instances, outputs, masters)

        # Every powered row of the table is a cell of the netlist, and the reverse
        powered = {name for name, row in rows.items() if not NO_POWER.match(row[0])}
        missing = sorted(powered - set(instances))
        if missing:
            raise Unusable(f"{len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")
        unlisted = sorted(name for name in instances if name not in rows and not NO_POWER.match(instances[name][0]))
        if unlisted:
            raise Unusable(f"{len(unlisted)} cells of the netlist have no power row, such as {unlisted[0]}")

        # Macros: the table's own power and the limits' figure the sign-off adds
        macro_rows = {name: row for name, row in rows.items() if row[0] in figures}
        if not macro_rows:
            raise Unusable("no macro of the limits' macro_mw in the power table")
        macro_sum = sum(row[4] + figures[row[0]] for row in macro_rows.values())
        if abs(macro_sum - report["macro_power_mw"]) > AGREE_MW:
            raise Unusable(f"macros add up to {macro_sum:.3f} mW with the limits' figures, the report says "
                           f"{report['macro_power_mw']:.3f} mW")
        total = sum(row[4] for row in rows.values()) + sum(figures[row[0]] for row in macro_rows.values())
        if abs(total - report["power_mw"]) > AGREE_MW:
            raise Unusable(f"the table adds up to {total:.3f} mW, the report says {report['power_mw']:.3f} mW")
        leakage = sum(row[3] for row in rows.values())
        if abs(leakage - report["leakage_power_mw"]) > AGREE_MW:
            raise Unusable(f"leakage adds up to {leakage:.3f} mW, the report says {report['leakage_power_mw']:.3f} mW")

        clock = design.clock_network()
        if not clock:
            raise Unusable("no cell on the clock network")
        unit_of = units(design, clock)
        standard = {name: row for name, row in rows.items()
                    if name not in macro_rows and name in instances and not NO_POWER.match(row[0])}
        lost = sorted(name for name in standard if unit_of.get(name, "none") == "none" and standard[name][4] > 0)
        if lost:
            raise Unusable(f"{len(lost)} cells drive no cell of a unit, such as {lost[0]}")
    except (Unusable, OSError) as error:
        print(f"FAIL power breakdown: {error}")
        return 1

    table = []
    print(f"Workload power of {args.signoff}, mW")
    print()
    print("Part")
    for key, label in PARTS:
        print(f"  {label:<40} {report[key]:8.3f}")
        table.append(("part", key, "mw", report[key]))
    standard_sum = sum(row[4] for row in standard.values())
    print(f"  {'standard cells (total less macros)':<40} {standard_sum:8.3f}")
    table.append(("part", "standard_cells_mw", "mw", standard_sum))
    macro_leakage = sum(row[3] for row in macro_rows.values())
    print(f"  {'macro leakage':<40} {macro_leakage:8.3f}")
    table.append(("part", "macro_leakage_mw", "mw", macro_leakage))
    print()
    print(f"  {'Macro':<45} {'internal':>9} {'switching':>9} {'leakage':>9} {'own':>9} {'limits':>9} {'total':>9}")
    for name in sorted(macro_rows):
        cell, internal, switching, leak, own = macro_rows[name]
        print(f"  {name:<45} {internal:9.3f} {switching:9.3f} {leak:9.3f} {own:9.3f} {figures[cell]:9.3f} "
              f"{own + figures[cell]:9.3f}")
        for column, value in (("internal", internal), ("switching", switching), ("leakage", leak),
                              ("own", own), ("limits", figures[cell]), ("total", own + figures[cell])):
            table.append(("macro", name, column, value))
    print()
    print(f"  {'Unit (standard cells)':<45} {'cells':>7} {'registers':>9} {'logic':>9} {'leakage':>9} {'total':>9}")
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, row in standard.items():
        entry = sums[unit_of[name]]
        entry[0] += 1
        entry[1 if SEQUENTIAL.match(row[0]) and name not in clock else 2] += row[4]
        entry[3] += row[3]
        entry[4] += row[4]
    order = list(dict.fromkeys(row for _, row in UNITS))
    for unit in order + sorted(set(sums) - set(order)):
        if unit not in sums:
            continue
        count, registers, logic, leak, unit_total = sums[unit]
        print(f"  {unit:<45} {count:7d} {registers:9.3f} {logic:9.3f} {leak:9.3f} {unit_total:9.3f}")
        for column, value in (("cells", count), ("registers", registers), ("logic", logic), ("leakage", leak),
                              ("total", unit_total)):
            table.append(("unit", unit, column, value))
    print(f"  {'all standard cells':<45} {len(standard):7d} {'':>9} {'':>9} {'':>9} {standard_sum:9.3f}")
    print(f"PASS power breakdown: the per-instance table adds up to the report's {report['power_mw']:.3f} mW, "
          f"{len(macro_rows)} macros and {len(standard)} cells in {len([u for u in sums])} rows")
    if args.table:
        with open(args.table, "w") as f:
            f.write("# Written by scripts/power_breakdown.py from the sign-off's report and power table\n")
            f.write("section\trow\tcolumn\tvalue\n")
            for section, row, column, value in table:
                f.write(f"{section}\t{row}\t{column}\t{value:.6g}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
