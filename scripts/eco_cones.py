"""Finds the new and changed registers of the ECO netlist against the release's synthesized netlist, and
writes the fan-in cones to copy into the routed database as a Tcl plan."""

import argparse
import hashlib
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


class Signatures:
    """A structural hash of each net's fan-in cone, up to registers, clock gates, macros and ports; buffers
    are transparent and cells count by function, so sizing does not change a cone."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            boundary = self.netlist.boundary(current)
            if boundary is not None:
                self.memo[current] = repr(boundary)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, connections = self.netlist.cells[name]
            inputs = [(p, connections[p]) for p in self.netlist.input_pins(name)]
            pending = [n for _, n in inputs if n not in self.memo]
            if pending:
                if len(stack) > 100000:
                    sys.exit("cones: a combinational loop")
                stack.extend(pending)
                continue
            if BUFFER.match(master) and len(inputs) == 1:
                self.memo[current] = self.memo[inputs[0][1]]
            else:
                text = repr((base_function(master), pin, [(p, self.memo[n]) for p, n in inputs]))
                self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]


def liberty_functions(paths):
    """The function of each output pin of each cell: {cell: {pin: expression}}."""
    functions = defaultdict(dict)
    cell = pin = None
    for path in paths:
        with open_text(path) as f:
            for line in f:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    for tie, value in (("TIELO", "0"), ("TIEHI", "1")):
        for vt in ("L", "SL"):
            functions[f"{tie}x1_ASAP7_75t_{vt}"]["L" if tie == "TIELO" else "H"] = value
    return functions


class Expression:
    """A Liberty function with !, *, + and parentheses, as a tree of tuples."""

    TOKEN = re.compile(r"\s*(!|\*|\+|\(|\)|[A-Za-z_]\w*|[01])")

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise ValueError(f"cannot read the function {text}")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.position = 0
        self.tree = self.sum()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read the function {text}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def sum(self):
        terms = [self.product()]
        while self.peek() == "+":
            self.position += 1
            terms.append(self.product())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def product(self):
        factors = [self.factor()]
        while self.peek() == "*":
            self.position += 1
            factors.append(self.factor())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def factor(self):
        token = self.peek()
        self.position += 1
        if token == "!":
            return ("not", [self.factor()])
        if token == "(":
            tree = self.sum()
            if self.peek() != ")":
                raise ValueError("unbalanced parentheses")
            self.position += 1
            return tree
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)


def evaluate(tree, values, mask):
    kind, args = tree
    if kind == "pin":
        return values[args]
    if kind == "const":
        return mask if args else 0
    if kind == "not":
        return mask & ~evaluate(args[0], values, mask)
    result = 0 if kind == "or" else mask
    for arg in args:
        result = (result | evaluate(arg, values, mask)) if kind == "or" else (result & evaluate(arg, values, mask))
    return result


def smt(tree, names):
    kind, args = tree
    if kind == "pin":
        return names[args]
    if kind == "const":
        return "true" if args else "false"
    if kind == "not":
        return f"(not {smt(args[0], names)})"
    return f"({kind} " + " ".join(smt(arg, names) for arg in args) + ")"


class Logic:
    """Both netlists over shared boundary variables: random simulation, then a SAT proof of each pair of
    nets that the simulation could not tell apart."""

    def __init__(self, netlists, functions, patterns, seed):
        self.netlists = netlists
        self.trees = {}
        for netlist in netlists:
            for master, _ in netlist.cells.values():
                if master not in self.trees and master in functions:
                    self.trees[master] = {pin: Expression(text).tree for pin, text in functions[master].items()}
        self.mask = (1 << patterns) - 1
        self.random = __import__("random").Random(seed)
        self.boundary_values = {}
        self.values = [{}, {}]

    def boundary_key(self, netlist, net):
        boundary = netlist.boundary(net)
        if boundary is None:
            return None
        return boundary

    def tree_of(self, netlist, net):
        name, pin = netlist.driver[net]
        master = netlist.cells[name][0]
        if master not in self.trees or pin not in self.trees[master]:
            sys.exit(f"cones: FAULT no function for {master}/{pin}")
        return name, self.trees[master][pin]

    def simulate(self, side, net):
        netlist, values = self.netlists[side], self.values[side]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = self.boundary_key(netlist, current)
            if key is not None:
                if key not in self.boundary_values:
                    self.boundary_values[key] = self.random.getrandbits(self.mask.bit_length())
                values[current] = self.boundary_values[key]
                stack.pop()
                continue
            name, tree = self.tree_of(netlist, current)
            connections = netlist.cells[name][1]
            pending = [connections[p] for p in netlist.input_pins(name) if connections[p] not in values]
            if pending:
                stack.extend(pending)
                continue
            pins = {p: values[connections[p]] for p in netlist.input_pins(name)}
            values[current] = evaluate(tree, pins, self.mask)
            stack.pop()
        return values[net]

    def truth_rows(self, tree, pins):
        """The on-set of a cell's function over its pins, as BLIF rows."""
        rows = []
        for index in range(1 << len(pins)):
            values = {pin: (index >> k) & 1 for k, pin in enumerate(pins)}
            if evaluate(tree, values, 1):
                rows.append("".join(str(values[pin]) for pin in pins) + " 1")
        return rows

    def write_blif(self, side, sinks, names, path):
        """The combinational logic of one netlist from the boundary variables to the given sink nets."""
        netlist, lines, defined = self.netlists[side], [], {}
        for sink, net in sinks:
            stack = [net]
            while stack:
                current = stack[-1]
                if current in defined:
                    stack.pop()
                    continue
                key = self.boundary_key(netlist, current)
                if key is not None:
                    if key not in names:
                        names[key] = f"b{len(names)}"
                    defined[current] = names[key]
                    stack.pop()
                    continue
                name, tree = self.tree_of(netlist, current)
                connections = netlist.cells[name][1]
                pins = netlist.input_pins(name)
                pending = [connections[p] for p in pins if connections[p] not in defined]
                if pending:
                    stack.extend(pending)
                    continue
                label = f"x{len(defined)}"
                used = [p for p in pins if p in repr(tree)]
                lines.append(".names " + " ".join(defined[connections[p]] for p in used) + f" {label}")
                lines += self.truth_rows(tree, used)
                defined[current] = label
                stack.pop()
        outputs = []
        for sink, net in sinks:
            lines.append(f".names {defined[net]} {sink}")
            lines.append("1 1")
            outputs.append(sink)
        return lines, outputs

    def prove(self, pairs, solver, folder, rounds=20):
        """Each pair (net before, net after): True if equal, False if not. The open pairs go to one
        combinational equivalence check; an output that it finds different is taken out and the rest
        checked again."""
        equal = [True] * len(pairs)
        open_pairs = list(range(len(pairs)))
        for _ in range(rounds):
            names = {}
            blifs = []
            for side in (0, 1):
                sinks = [(f"o{i}", pairs[i][side]) for i in open_pairs]
                lines, outputs = self.write_blif(side, sinks, names, None)
                blifs.append((lines, outputs))
            inputs = sorted(names.values(), key=lambda n: int(n[1:]))
            for side, (lines, outputs) in enumerate(blifs):
                with open(f"{folder}/eco_cones_{side}.blif", "w") as f:
                    f.write(".model cones\n.inputs " + " ".join(inputs) + "\n")
                    f.write(".outputs " + " ".join(outputs) + "\n")
                    f.write("\n".join(lines) + "\n.end\n")
            try:
                result = __import__("subprocess").run(
                    [solver, "-c", f"cec -T 1200 -C 1000000 {folder}/eco_cones_0.blif {folder}/eco_cones_1.blif"],
                    capture_output=True, text=True)
            except OSError as error:
                sys.exit(f"cones: FAULT the equivalence check did not run: {error}")
            text = result.stdout
            if result.returncode == 0 and "Networks are equivalent" in text:
                return equal
            failed = re.search(r"Verification failed for at least \d+ outputs:\s*(.*)", text)
            if result.returncode != 0 or "NOT EQUIVALENT" not in text or not failed:
                sys.exit(f"cones: FAULT the equivalence check is undecided or did not run "
                         f"(exit {result.returncode}): {text.strip()[-400:]} {result.stderr.strip()[-200:]}")
            for output in re.findall(r"\bo\d+\b", failed.group(1)):
                index = int(output.lstrip("o"))
                equal[index] = False
                open_pairs.remove(index)
            if not open_pairs:
                return equal
        sys.exit(f"cones: FAULT the equivalence check still finds differences after {rounds} rounds")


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
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files for the cells' functions")
    parser.add_argument("--solver", default="yosys-abc", help="ABC, for its combinational equivalence check")
    parser.add_argument("--folder", required=True, help="folder for the proof's input")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns of the simulation")
    parser.add_argument("--prefix", default="eco")
    args = parser.parse_args()

    masters = lef_macros(args.lef)
    before = Netlist(args.before, masters)
    after = Netlist(args.after, masters)
    old, new = Signatures(before), Signatures(after)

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

    # Same structure, or told apart by simulation, or proved equal or not
    logic = Logic([before, after], liberty_functions(args.liberty), args.patterns, seed=1)
    structural, simulated, to_prove = [], [], []
    for sink, net_before, net_after in sinks:
        if old.of(net_before) == new.of(net_after):
            continue
        structural.append(sink)
        if logic.simulate(0, net_before) != logic.simulate(1, net_after):
            simulated.append(sink)
        else:
            to_prove.append((sink, net_before, net_after))
    proved = logic.prove([(b, a) for _, b, a in to_prove], args.solver, args.folder) if to_prove else []
    differ = simulated + [sink for (sink, _, _), equal in zip(to_prove, proved) if not equal]
    changed = sorted(name for kind, name in differ if kind == "register")
    for kind, name in differ:
        if kind != "register":
            faults.append(f"{kind} {name} changes function, which the ECO does not handle")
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
        f.write(f"sinks compared: {len(sinks)}, of different structure {len(structural)}, told apart by "
                f"simulation {len(simulated)}, proved equal {sum(proved)}, proved different {len(proved) - sum(proved)}\n")
        f.write(f"changed registers: {len(changed)}\n")
        for name in changed:
            f.write(f"  changed {name}\n")
        f.write(f"cone cells to copy: {len(cells)}, cone inputs: {len(inputs)}\n")
        f.write("cone cells by function: " + ", ".join(f"{k} {v}" for k, v in sorted(functions.items())) + "\n")
    print(f"cones: {len(sinks)} sinks compared, {len(structural)} of different structure, {len(simulated)} told "
          f"apart by simulation, {sum(proved)} of {len(proved)} proved equal")
    print(f"cones: {len(added)} new and {len(changed)} changed registers, {len(cells)} cells to copy, "
          f"{len(inputs)} cone inputs")


if __name__ == "__main__":
    main()
