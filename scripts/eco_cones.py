"""Checks the new and changed registers that the equivalence point search gives against both synthesized
netlists, and writes the fan-in cones to copy into the routed database as a Tcl plan."""

import argparse
import re
import sys
from collections import defaultdict

from netlist import lef_macros, open_text

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*$", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}

REGISTER = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(S?L)$")
CLOCK_GATE = re.compile(r"^ICGx")
MACRO = re.compile(r"^fakeram")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


def base_function(master):
    """The cell's function without drive and threshold: AO21x2_ASAP7_75t_SL gives AO21."""
    return re.sub(r"x[0-9p]+f?_ASAP7_75t_S?L$", "", master)


def clean(name):
    return name.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        with open_text(path) as f:
            text = f.read()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            if not statement.strip():
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, high, low, name = declaration.groups()
                names = [name] if high is None else \
                    [f"{name}[{i}]" for i in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(names)
                continue
            match = STATEMENT.match(statement)
            if not match or match.group(1) in KEYWORDS:
                if statement.split() and statement.split()[0] not in KEYWORDS:
                    sys.exit(f"cones: {path}: cannot read the statement {statement.strip()[:120]}")
                continue
            master, name, pins = match.groups()
            if master not in masters:
                sys.exit(f"cones: {path}: cell {master} of {name} is in no LEF")
            name = clean(name)
            connections = {}
            for pin, net in PIN.findall(pins):
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        if bit:
                            connections[f"{pin}[{index}]"] = bit
                elif clean(net):
                    connections[pin] = clean(net)
            self.cells[name] = (master, connections)
            directions = masters[master]["pins"]
            for pin, net in connections.items():
                if directions.get(pin) == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"cones: {path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.masters = masters

    def registers(self):
        return {name for name, (master, _) in self.cells.items() if REGISTER.match(master)}

    def boundary(self, net):
        """What a cone stops at: a register, clock gate or macro output, or an input port."""
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        master = self.cells[name][0]
        if REGISTER.match(master):
            return ("register", name, pin)
        if CLOCK_GATE.match(master):
            return ("clock_gate", name, pin)
        if MACRO.match(master):
            return ("macro", name, pin)
        return None

    def input_pins(self, name):
        master, connections = self.cells[name]
        directions = self.masters[master]["pins"]
        return sorted(pin for pin in connections if directions.get(pin) != "OUTPUT")

    def clock_source(self, name, pin="CLK"):
        """The port or clock gate whose clock reaches a pin, through buffers and inverters."""
        net = self.cells[name][1].get(pin)
        for _ in range(64):
            if net is None:
                return None
            boundary = self.boundary(net)
            if boundary is not None:
                return boundary[1]
            driver, _ = self.driver[net]
            master, connections = self.cells[driver]
            if not (BUFFER.match(master) or INVERTER.match(master)):
                return None
            net = connections.get("A")
        return None


def read_changed(path):
    """The equivalence point search's list: {kind: [names]} for register, output, point and new lines."""
    kinds = defaultdict(list)
    try:
        with open(path) as f:
            for number, line in enumerate(f, 1):
                if not line.strip() or line.startswith("#"):
                    continue
                words = line.split(None, 1)
                if len(words) != 2 or words[0] not in ("register", "output", "point", "new"):
                    sys.exit(f"cones: FAULT {path}:{number}: cannot read the line {line.strip()[:120]}")
                kinds[words[0]].append(words[1].strip())
    except OSError as error:
        sys.exit(f"cones: FAULT no list of differing points: {error}")
    return kinds


def cone_cells(netlist, roots):
    """The cells between the root nets and their boundaries, and the boundary nets."""
    cells, inputs, seen = set(), set(), set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if netlist.boundary(net) is not None:
            inputs.add(net)
            continue
        name, _ = netlist.driver[net]
        cells.add(name)
        connections = netlist.cells[name][1]
        stack.extend(connections[p] for p in netlist.input_pins(name))
    return cells, inputs


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="synthesized netlist of the release")
    parser.add_argument("--after", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="Tcl plan for flow/eco_cones.tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--changed", required=True, help="differing points and new registers from the "
                        "equivalence point search")
    parser.add_argument("--prefix", default="eco")
    args = parser.parse_args()

    masters = lef_macros(args.lef)
    before = Netlist(args.before, masters)
    after = Netlist(args.after, masters)
    points = read_changed(args.changed)

    faults = []
    if before.inputs != after.inputs or before.outputs != after.outputs:
        faults.append("the ports differ")
    registers_before, registers_after = before.registers(), after.registers()
    removed = sorted(registers_before - registers_after)
    if removed:
        faults.append(f"{len(removed)} registers are gone from the ECO netlist: {removed[:5]}")

    # Every sink that both netlists have: register D pins, outputs, macro and clock gate inputs
    added = sorted(registers_after - registers_before)
    sinks = []
    for name in sorted(registers_before & registers_after):
        if before.clock_source(name) != after.clock_source(name):
            faults.append(f"register {name} changes clock, which the ECO does not handle")
        sinks.append((("register", name), before.cells[name][1].get("D"), after.cells[name][1].get("D")))
    for port in sorted(after.outputs):
        if not port.startswith("scan_out"):
            sinks.append((("output", port), port, port))
    for name, (master, connections) in sorted(after.cells.items()):
        if not (MACRO.match(master) or CLOCK_GATE.match(master)):
            continue
        if name not in before.cells:
            faults.append(f"{master} {name} is new, which the ECO does not handle")
            continue
        for pin in after.input_pins(name):
            if pin == "CLK":
                continue
            sinks.append((("pin", f"{name}/{pin}"), before.cells[name][1].get(pin), connections[pin]))
    for (kind, name), net_before, net_after in sinks:
        if net_before is None or net_after is None:
            faults.append(f"{kind} {name} is unconnected in one netlist")
    if faults:
        for fault in faults:
            print(f"cones: FAULT {fault}")
        sys.exit(1)

    # Differing points: registers in both netlists change, new ones are expected, anything else fails
    if sorted(points["new"]) != added:
        faults.append(f"the point search lists {len(points['new'])} new registers and the netlists give {len(added)}")
    changed = sorted(set(name for name in points["register"] if name in registers_before))
    for name in points["register"]:
        if name not in registers_after:
            faults.append(f"register {name} differs and is not in the ECO netlist")
    for name in points["output"]:
        faults.append(f"output {name} changes function, which the ECO does not handle")
    for name in points["point"]:
        faults.append(f"point {name} changes function, which the ECO does not handle")
    if faults:
        for fault in faults:
            print(f"cones: FAULT {fault}")
        sys.exit(1)

    clocks = {name: after.clock_source(name) for name in added}
    for name, source in clocks.items():
        if source is None:
            faults.append(f"new register {name} has no clock port or clock gate behind its clock pin")

    if faults:
        for fault in faults:
            print(f"cones: FAULT {fault}")
        sys.exit(1)

    # Cones of the new and changed registers, copied once where they overlap
    roots = [after.cells[name][1]["D"] for name in added + changed]
    cells, inputs = cone_cells(after, roots)
    for net in sorted(inputs):
        kind = after.boundary(net)[0]
        if kind == "undriven":
            sys.exit(f"cones: FAULT the cone reads the undriven net {net}")
        if kind == "clock_gate":
            sys.exit(f"cones: FAULT the cone reads the clock gate output {net}")

    def eco_net(net):
        return f"{args.prefix}_net_" + re.sub(r"\W+", "_", net).strip("_")

    def eco_cell(name):
        return f"{args.prefix}_cell_" + re.sub(r"\W+", "_", name).strip("_")

    with open(args.plan, "w") as f:
        f.write("# Generated by scripts/eco_cones.py from the synthesized netlists of the release and the ECO\n")
        f.write("# New registers: name, scan master, clock source in the ECO netlist, QN net\n")
        f.write("set eco_new_registers {\n")
        for name in added:
            match = REGISTER.match(after.cells[name][0])
            master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
            qn = after.cells[name][1].get("QN")
            f.write(f"    {tcl_word(name)} {master} {tcl_word(clocks[name])} {tcl_word(eco_net(qn) if qn else '')}\n")
        f.write("}\n")
        f.write("# Registers whose D net moves to a copied cone: name, new D net\n")
        f.write("set eco_changed_registers {\n")
        for name in added + changed:
            f.write(f"    {tcl_word(name)} {tcl_word(eco_net(after.cells[name][1]['D']))}\n")
        f.write("}\n")
        f.write("# Cone inputs: net, then register, port or macro and pin in the database\n")
        f.write("set eco_cone_inputs {\n")
        for net in sorted(inputs):
            kind, *where = after.boundary(net)
            if kind == "register" and where[0] in added:
                continue
            f.write(f"    {tcl_word(eco_net(net))} {kind} {{{' '.join(tcl_word(w) for w in where)}}}\n")
        f.write("}\n")
        f.write("# Copied cells: name, master, pins and nets\n")
        f.write("set eco_cells {\n")
        for name in sorted(cells):
            master, connections = after.cells[name]
            pins = " ".join(f"{pin} {tcl_word(eco_net(net))}" for pin, net in sorted(connections.items()))
            f.write(f"    {tcl_word(eco_cell(name))} {master} {{{pins}}}\n")
        f.write("}\n")

    functions = defaultdict(int)
    for name in cells:
        functions[base_function(after.cells[name][0])] += 1
    with open(args.report, "w") as f:
        f.write(f"netlists: {args.before} ({len(before.cells)} cells), {args.after} ({len(after.cells)} cells)\n")
        f.write(f"new registers: {len(added)}\n")
        for name in added:
            f.write(f"  new {name} clock {clocks[name]}\n")
        f.write(f"points differing in the equivalence point search: {sum(len(v) for k, v in points.items() if k != 'new')}, "
                f"of new registers {len(set(points['register']) & set(added))}, of changed registers {len(changed)}; "
                f"sinks in both netlists: {len(sinks)}\n")
        f.write(f"changed registers: {len(changed)}\n")
        for name in changed:
            f.write(f"  changed {name}\n")
        f.write(f"cone cells to copy: {len(cells)}, cone inputs: {len(inputs)}\n")
        f.write("cone cells by function: " + ", ".join(f"{k} {v}" for k, v in sorted(functions.items())) + "\n")
    print(f"cones: {sum(len(v) for k, v in points.items() if k != 'new')} points differ in the equivalence point search")
    print(f"cones: {len(added)} new and {len(changed)} changed registers, {len(cells)} cells to copy, "
          f"{len(inputs)} cone inputs")


if __name__ == "__main__":
    main()
