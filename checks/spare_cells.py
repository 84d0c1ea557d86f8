"""Spare-cell groups and revision ties in the synthesized netlist and the final layout."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from change_list import KINDS, ChangeListError, read_changes
from check_floorplan import scan_loads
from netlist import Def, lef_macros
from scan_stitch import SCAN_MASTER, Connectivity

# The scan swap makes each DFFHQNx<n> anew as its SDFHx<n> twin, as in flow/scan_swap.tcl
PLAIN_FLOP = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(\w+)$")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SHOWN_FAULTS = 40


class InputError(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as f:
            return f.read()
    except OSError as error:
        raise InputError(f"cannot read {what} {path}: {error.strerror}")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def scan_twin(master):
    match = PLAIN_FLOP.match(master)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else master


# RTL: what the groups and ties must be

def literal(text, params, source):
    """Value of a SystemVerilog integer literal, or of a localparam that holds one."""
    text = text.strip()
    if text in params:
        return literal(params[text], {}, source)
    match = re.fullmatch(r"(?:\d+)?'([hdbo])([0-9a-fA-F_]+)", text)
    if match:
        return int(match.group(2).replace("_", ""), {"h": 16, "d": 10, "b": 2, "o": 8}[match.group(1)])
    if re.fullmatch(r"\d+", text):
        return int(text)
    raise InputError(f"{source}: '{text}' is not a number or a localparam that holds one")


def localparams(text):
    return {m.group(1): m.group(2) for m in
            re.finditer(r"\blocalparam\s+(?:int\s+|integer\s+|logic\s*\[[^\]]*\]\s*)?(\w+)\s*=\s*([^;]+);", text)}


def read_groups(path):
    """Generate blocks of spare groups in the top: (block, count, instance, clock port)."""
    text = strip_comments(read_text(path, "top RTL"))
    top = re.search(r"^\s*module\s+(\w+)", text, re.M)
    params = localparams(text)
    groups = []
    for match in re.finditer(r"for\s*\(\s*genvar\s+(\w+)\s*=\s*0\s*;\s*\1\s*<\s*(\w+)\s*;[^)]*\)\s*begin\s*:\s*(\w+)"
                             r"(.*?)\bend\b", text, re.S):
        instance = re.search(r"\bspare_group\s+(\w+)\s*\(\s*\.clk\s*\(\s*(\w+)\s*\)", match.group(4))
        if instance:
            groups.append({"block": match.group(3), "count": literal(match.group(2), params, path),
                           "instance": instance.group(1), "clock": instance.group(2)})
    if not top or not groups:
        raise InputError(f"{path}: no top module or no spare_group loops")
    return top.group(1), groups


def read_group_cells(path):
    """Kit cells of spare_group with the RTL net of each pin (None where open), and the module's clock input."""
    text = strip_comments(read_text(path, "spare group RTL"))
    body = re.search(r"\bmodule\s+spare_group\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise InputError(f"{path}: no module spare_group")
    clock = re.search(r"\binput\s+(?:logic\s+|wire\s+)?(\w+)", body.group(1))
    cells = []
    for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\w+)\s*\((.*?)\)\s*;", body.group(1), re.S | re.M):
        pins = {pin: (net or None) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\w*)\s*\)", match.group(3))}
        cells.append({"name": match.group(2), "master": match.group(1), "pins": pins, "order": len(cells)})
    if not cells or not clock:
        raise InputError(f"{path}: no kit cells or no clock input in spare_group")
    return cells, clock.group(1)


def read_revision(ties_path, register_path, top_path):
    """Bit count, cell names and value of the revision ties, and their instance path."""
    text = strip_comments(read_text(ties_path, "revision tie RTL"))
    loop = re.search(r"for\s*\(\s*genvar\s+(\w+)\s*=\s*0\s*;\s*\1\s*<\s*(\d+)\s*;[^)]*\)\s*begin\s*:\s*(\w+)", text)
    high = re.search(r"\b(TIEHI\w+_ASAP7_75t_\w+)\s+(\w+)\s*\(\s*\.(\w+)", text)
    low = re.search(r"\b(TIELO\w+_ASAP7_75t_\w+)\s+(\w+)\s*\(\s*\.(\w+)", text)
    if not loop or not high or not low:
        raise InputError(f"{ties_path}: no bit loop, TIEHI or TIELO cell")

    register = strip_comments(read_text(register_path, "register file RTL"))
    instance = re.search(r"\brevision_ties\s*#\s*\(\s*\.REVISION\s*\(\s*([^)]+?)\s*\)\s*\)\s*(\w+)\s*\(", register)
    if not instance:
        raise InputError(f"{register_path}: no revision_ties instance with a REVISION parameter")
    value = literal(instance.group(1), localparams(register), register_path)

    top = strip_comments(read_text(top_path, "top RTL"))
    register_instance = re.search(r"\breg_file\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", top)
    if not register_instance:
        raise InputError(f"{top_path}: no reg_file instance")
    bits = int(loop.group(2))
    if value >= 1 << bits:
        raise InputError(f"{register_path}: REVISION {value:#x} does not fit in {bits} bits")
    return {"path": f"{register_instance.group(1)}.{instance.group(2)}", "label": loop.group(3), "bits": bits,
            "value": value, "high": high.groups(), "low": low.groups()}


# Netlists: the synthesized Verilog read into the shape of a DEF

class VerilogNetlist:
    """A flat Verilog netlist with the attributes of netlist.Def that Connectivity reads."""

    def __init__(self, path, top):
        self.components = {}
        self.nets = defaultdict(list)
        self.pins = {}
        self.read_by_assign = set()
        text = strip_comments(read_text(path, "netlist"))
        module = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule\b", text, re.S | re.M)
        if not module:
            raise InputError(f"{path}: no module {top}")
        body = module.group(1)
        body = body[body.find(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                self._ports(words[0], statement)
            elif words[0] == "assign":
                for name in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", statement[len("assign"):]):
                    self.read_by_assign.add(name.lstrip("\\"))
            elif words[0] in ("wire", "reg", "supply0", "supply1", "tri"):
                continue
            else:
                self._instance(statement, path)

    def _ports(self, direction, statement):
        declaration = statement[len(direction):].strip()
        declaration = re.sub(r"^(wire|reg|logic)\b", "", declaration).strip()
        width = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", declaration)
        names = declaration[width.end():] if width else declaration
        for name in (n.strip() for n in names.split(",")):
            if not name:
                continue
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            for bit in bits:
                self.pins[bit] = {"net": bit, "direction": direction.upper()}
                self.nets[bit].append(("PIN", bit))

    def _instance(self, statement, path):
        match = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise InputError(f"{path}: cannot read the statement '{statement[:80]}'")
        name = match.group(2).lstrip("\\")
        self.components[name] = {"master": match.group(1), "status": None, "x": None, "y": None, "orient": None}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
            net = net.strip().lstrip("\\").strip()
            if net and not re.fullmatch(r"\d*'[bhdo][0-9a-fA-FxXzZ_]+", net):
                self.nets[net].append((name, pin))


class View:
    """One netlist with its pin-to-net map and the kit's pin directions."""

    def __init__(self, label, design, masters, layout):
        self.label = label
        self.design = design
        self.masters = masters
        self.layout = layout
        self.connectivity = Connectivity(design, masters)
        self.net_of = self.connectivity.net_of
        self.read_by_assign = getattr(design, "read_by_assign", set())

    def direction(self, inst, pin):
        master = self.design.components[inst]["master"]
        return self.masters.get(master, {"pins": {}})["pins"].get(pin)

    def loads(self, inst, pin):
        """Every other pin on the net of this pin; a port or an assign counts too."""
        net = self.net_of.get((inst, pin))
        if net is None:
            return None, []
        others = [f"port {p}" if i == "PIN" else f"{i} {p}"
                  for i, p in self.design.nets.get(net, []) if (i, p) != (inst, pin)]
        if net in self.read_by_assign:
            others.append("an assign")
        return net, others

    def scan_enable(self, inst):
        """Whether SE comes from the port scan_en through buffers and an even number of inverters."""
        net = self.net_of.get((inst, "SE"))
        inverted = False
        for _ in range(64):
            driver = self.connectivity.driver(net) if net else None
            if driver is None:
                return False
            if driver[0] == "PIN":
                return driver[1] == "scan_en" and not inverted
            master = self.design.components[driver[0]]["master"]
            if INVERTER.match(master):
                inverted = not inverted
            elif not BUFFER.match(master):
                return False
            net = self.net_of.get((driver[0], "A"))
        return False


# Checks

class Check:
    def __init__(self):
        self.faults = []

    def fault(self, text):
        self.faults.append(text)


def um_point(design, component, masters):
    width, height = masters[component["master"]]["size"]
    return design.um(component["x"]) + width / 2, design.um(component["y"]) + height / 2


def group_ties(cells, masters):
    """The group's tie nets in the RTL, each with its tie cell and pin."""
    ties = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if net and masters.get(cell["master"], {"pins": {}})["pins"].get(pin) == "OUTPUT":
                ties[net] = (cell["name"], pin)
    return ties


def patched_name(design, prefix, cell):
    """A spare cell in the patched RTL's netlist: under its own name, or inside one generate block
    of its group, where the patched RTL keeps the cells that a fix may take out."""
    name = f"{prefix}.{cell}"
    if name in design.components:
        return name
    nested = re.compile(re.escape(prefix) + r"\.\w+\." + re.escape(cell) + "$")
    matches = [other for other in design.components if nested.match(other)]
    return matches[0] if len(matches) == 1 else None


def check_groups(check, view, plan, cells, clock_input, fix=None):
    """Every cell of every group with its planned master and connections; returns the cells found.
    With a change list, the synthesized netlist is the patched RTL's: the cells that the list uses
    must be out of their group there, and the others may sit inside a generate block of it."""
    design = view.design
    ties = group_ties(cells, view.masters)
    found = {}
    patched = fix is not None and not view.layout
    taken = {}
    if patched:
        for change in fix.changes:
            if change.kind == "connect":
                taken.setdefault(change.instance, change)
    for group in plan:
        prefix_pattern = re.compile(re.escape(group["block"]) + r"\[(\d+)\]\." + re.escape(group["instance"]) + r"\.")
        extra = sorted({m.group(0)[:-1] for name in design.components
                        for m in [prefix_pattern.match(name)] if m and int(m.group(1)) >= group["count"]})
        for name in extra:
            check.fault(f"{view.label}: group {name} is not in the RTL ({group['count']} groups of {group['block']})")

        for index in range(group["count"]):
            prefix = f"{group['block']}[{index}].{group['instance']}"
            names = {}
            for cell in cells:
                planned_name = f"{prefix}.{cell['name']}"
                name = patched_name(design, prefix, cell["name"]) if patched else \
                    planned_name if planned_name in design.components else None
                if planned_name in taken:
                    if name is not None:
                        check.fault(f"{view.label}: {name} is used by {taken[planned_name].where()}, so the patched "
                                    "RTL must take it out of its group")
                    continue
                names[cell["name"]] = name
            missing = [cell for cell in cells if cell["name"] in names and names[cell["name"]] is None]
            if len(missing) == len(names):
                check.fault(f"{view.label}: group {prefix} is missing ({len(names)} cells)")
                continue
            for cell in missing:
                check.fault(f"{view.label}: {prefix}.{cell['name']} ({cell['master']}) is missing")
            for cell in cells:
                if cell["name"] not in names or cell in missing:
                    continue
                name = names[cell["name"]]
                planned = scan_twin(cell["master"]) if view.layout else cell["master"]
                master = design.components[name]["master"]
                found[name] = {"group": prefix, "cell": cell, "domain": group["clock"], "master": master}
                if master != planned:
                    check.fault(f"{view.label}: {name} is {master}, planned {planned}")
                if master not in view.masters:
                    check.fault(f"{view.label}: {name}: no LEF macro {master}")
                    continue
                check_pins(check, view, name, cell, prefix, ties, clock_input, group["clock"], planned != cell["master"],
                           fix)

            # A group's ties serve its own cells alone
            for net_name, (tie, pin) in ties.items():
                net, loads = view.loads(f"{prefix}.{tie}", pin)
                foreign = [load for load in loads if not load.startswith(prefix + ".")]
                if net is not None and foreign:
                    check.fault(f"{view.label}: {prefix}.{tie} ({net_name}) also drives {', '.join(foreign[:3])}")
    return found


def check_pins(check, view, name, cell, prefix, ties, clock_input, domain, twin, fix=None):
    listed = fix is not None and name in fix.cells
    for pin, rtl_net in cell["pins"].items():
        direction = view.direction(name, pin)
        if listed and (name, pin) in fix.pins:
            continue
        if rtl_net in ties:
            tie, tie_pin = ties[rtl_net]
            net = view.net_of.get((name, pin))
            driver = view.connectivity.driver(net) if net else None
            if net is None:
                check.fault(f"{view.label}: {name} {pin} is open, planned on the group's {rtl_net}")
            elif driver != (f"{prefix}.{tie}", tie_pin):
                source = "no driver" if driver is None else f"port {driver[1]}" if driver[0] == "PIN" else \
                    f"{driver[0]} {driver[1]}"
                check.fault(f"{view.label}: {name} {pin} is on net {net} from {source}, not on the group's {rtl_net}")
        elif rtl_net == clock_input:
            source = view.connectivity.clock_source(name, pin)
            if source != domain:
                check.fault(f"{view.label}: {name} {pin} is clocked from {source or 'no port'}, not {domain}")
        elif rtl_net is None and direction == "OUTPUT" and not (twin and view.layout):
            net, loads = view.loads(name, pin)
            if loads and listed and (not view.layout or net in fix.joined):
                continue
            if loads:
                check.fault(f"{view.label}: {name} {pin} drives {', '.join(loads[:3])} on net {net}; it must be open")
    if twin and view.layout and not view.scan_enable(name):
        check.fault(f"{view.label}: {name} SE is not on scan_en")


# The metal fix's change list against the start and final layouts

class Fix:
    """The change list as the checks use it."""

    def __init__(self, path, changes):
        self.path = path
        self.changes = changes
        self.pins = {(change.instance, change.pin): change for change in changes}
        self.cells = {change.instance for change in changes}
        self.joined = {change.to_net for change in changes}


def spare_names(plan, cells):
    """Every planned spare cell with its group."""
    names = {}
    for group in plan:
        for index in range(group["count"]):
            prefix = f"{group['block']}[{index}].{group['instance']}"
            for cell in cells:
                names[f"{prefix}.{cell['name']}"] = (prefix, cell)
    return names


def revision_names(revision):
    """Every revision tie as {name: (bit, kind)}."""
    names = {}
    for bit in range(revision["bits"]):
        for kind in ("high", "low"):
            names[f"{revision['path']}.{revision['label']}[{bit}].{revision[kind][1]}"] = (bit, kind)
    return names


def check_list(check, start, fix, spares, ties, revision):
    """Every line names a cell, pin and nets of the start layout, of the right kind."""
    design = start.design
    for change in fix.changes:
        where = change.where()
        component = design.components.get(change.instance)
        if component is None:
            check.fault(f"{where}: no cell {change.instance} in the start DEF")
            continue
        if start.direction(change.instance, change.pin) is None:
            check.fault(f"{where}: {change.instance} ({component['master']}) has no pin {change.pin}")
            continue
        net = start.net_of.get((change.instance, change.pin))
        if net != change.from_net:
            check.fault(f"{where}: {change.instance} {change.pin} is on net {net or 'none'} in the start DEF, "
                        f"listed from {change.from_net}")
        if change.to_net not in design.nets:
            check.fault(f"{where}: no net {change.to_net} in the start DEF")

        if change.kind == "connect":
            if change.instance not in spares:
                check.fault(f"{where}: connect names {change.instance}, which is no spare cell")
                continue
            prefix, cell = spares[change.instance]
            rtl_net = cell["pins"].get(change.pin)
            if rtl_net not in ties:
                check.fault(f"{where}: {change.instance} {change.pin} is not on a tie in the RTL")
            elif start.connectivity.driver(change.from_net) != (f"{prefix}.{ties[rtl_net][0]}", ties[rtl_net][1]):
                check.fault(f"{where}: {change.from_net} is not the {rtl_net} net of {prefix}")
        elif change.kind == "cut":
            if change.instance in spares or change.instance in revision:
                check.fault(f"{where}: cut names {change.instance}, a spare or revision cell; a connect or "
                            "revision line moves those")
        elif change.instance not in revision:
            check.fault(f"{where}: revision names {change.instance}, which is no revision tie")
        elif start.direction(change.instance, change.pin) != "OUTPUT":
            check.fault(f"{where}: {change.instance} {change.pin} is not the tie's output")


def listed_revision(check, fix, revision, names, start_rows):
    """The revision that the list makes of the start layout's: a tie that joins a bit's net sets the bit."""
    value = revision["value"]
    moves = defaultdict(lambda: {"joins": [], "leaves": []})
    for change in fix.changes:
        if change.kind != "revision" or change.instance not in names:
            continue
        bit, kind = names[change.instance]
        net = start_rows[bit].get("net")
        if change.to_net == net:
            moves[bit]["joins"].append(kind)
        elif change.from_net == net:
            moves[bit]["leaves"].append(kind)
        else:
            check.fault(f"{change.where()}: {change.instance} {change.pin} neither joins nor leaves revision bit "
                        f"{bit}'s net {net or 'none'}")
    for bit, move in sorted(moves.items()):
        used = "high" if (revision["value"] >> bit) & 1 else "low"
        if move["joins"] != ["low" if used == "high" else "high"] or move["leaves"] != [used]:
            check.fault(f"change list: revision bit {bit} must move its net from the tie-{used} to the other tie in "
                        f"two lines; it has {len(move['joins'])} joining and {len(move['leaves'])} leaving")
            continue
        value ^= 1 << bit
    return value


def check_changes(check, final, start, fix):
    """The final layout as the list makes it of the start layout; returns each line's result."""
    results = []
    for change in fix.changes:
        if change.instance not in final.design.components:
            check.fault(f"{final.label}: no cell {change.instance} ({change.where()})")
            results.append((change, False, None))
            continue
        net = final.net_of.get((change.instance, change.pin))
        results.append((change, True, net))
        if net != change.to_net:
            check.fault(f"{final.label}: {change.instance} {change.pin} is on net {net or 'none'}, listed on "
                        f"{change.to_net} ({change.where()})")

    # Other pins of a listed cell stay on their nets
    pins = defaultdict(dict)
    for label, view in (("start", start), ("final", final)):
        for (instance, pin), net in view.net_of.items():
            if instance in fix.cells:
                pins[instance, pin][label] = net
    for (instance, pin), nets in sorted(pins.items()):
        if (instance, pin) not in fix.pins and nets.get("start") != nets.get("final"):
            check.fault(f"{final.label}: {instance} {pin} moved from net {nets.get('start') or 'none'} to "
                        f"{nets.get('final') or 'none'}, which the change list does not list")

    # Every net that the list names holds exactly its start pins, less those that leave and with those that join
    touched = sorted({change.from_net for change in fix.changes} | fix.joined)
    for net in touched:
        expected = set(start.design.nets.get(net, []))
        expected -= {(change.instance, change.pin) for change in fix.changes if change.from_net == net}
        expected |= {(change.instance, change.pin) for change in fix.changes if change.to_net == net}
        actual = set(final.design.nets.get(net, []))
        for instance, pin in sorted(actual - expected):
            if (instance, pin) not in fix.pins:
                check.fault(f"{final.label}: net {net} also reaches {instance} {pin}, which the change list does "
                            "not bring to it")
        for instance, pin in sorted(expected - actual):
            if (instance, pin) not in fix.pins:
                check.fault(f"{final.label}: net {net} no longer reaches {instance} {pin}")
    return results


def check_places(check, final, start, names):
    """Every spare and revision cell in the start layout's master, place and orientation."""
    for name in sorted(names):
        before = start.design.components.get(name)
        after = final.design.components.get(name)
        if before is None or after is None:
            continue
        if (before["master"], before["x"], before["y"], before["orient"]) != \
                (after["master"], after["x"], after["y"], after["orient"]):
            check.fault(f"{final.label}: {name} is {after['master']} at ({final.design.um(after['x'] or 0)}, "
                        f"{final.design.um(after['y'] or 0)}) {after['orient']}, in the start DEF "
                        f"{before['master']} at ({start.design.um(before['x'] or 0)}, "
                        f"{start.design.um(before['y'] or 0)}) {before['orient']}")


def used_cells(fix, found):
    """Spare cells that the list uses, by group."""
    used = defaultdict(list)
    for name in sorted(fix.cells):
        if name in found:
            used[found[name]["group"]].append(found[name]["cell"])
    return {group: [cell["name"] for cell in sorted(members, key=lambda cell: cell["order"])]
            for group, members in used.items()}


def check_revision(check, view, revision):
    """Both ties of every bit, the chosen one loaded and the other open; returns each bit's row."""
    rows = []
    for bit in range(revision["bits"]):
        prefix = f"{revision['path']}.{revision['label']}[{bit}]"
        value = (revision["value"] >> bit) & 1
        row = {"bit": bit, "value": value}
        for kind in ("high", "low"):
            master, cell, pin = revision[kind]
            name = f"{prefix}.{cell}"
            used = (kind == "high") == bool(value)
            row["used" if used else "open"] = name
            if name not in view.design.components:
                check.fault(f"{view.label}: revision bit {bit}: {name} ({master}) is missing")
                continue
            actual = view.design.components[name]["master"]
            if actual != master:
                check.fault(f"{view.label}: revision bit {bit}: {name} is {actual}, planned {master}")
            net, loads = view.loads(name, pin)
            if used:
                row["net"] = net
                if not loads:
                    check.fault(f"{view.label}: revision bit {bit} is {value}, but {name} drives no load")
            elif loads:
                check.fault(f"{view.label}: revision bit {bit} is {value}, but the other tie {name} drives "
                            f"{', '.join(loads[:3])}")
        rows.append(row)
    return rows


def walk_chains(design, connectivity):
    """Each chain from scan_in[i] as check_floorplan walks it: {flop: (chain, position, length)}, domains, breaks."""
    flops = {n for n, c in design.components.items() if SCAN_MASTER.match(c["master"])}
    ports = sorted((int(m.group(1)) for m in (re.fullmatch(r"scan_in\[(\d+)\]", p) for p in design.pins) if m))
    place, domains, breaks = {}, {}, {}
    for index in ports:
        port_out = f"scan_out[{index}]"
        net = design.pins[f"scan_in[{index}]"]["net"]
        order = []
        while True:
            loads, reaches_out = scan_loads(design, connectivity, flops, net, port_out)
            if reaches_out and not loads:
                break
            if len(loads) != 1 or reaches_out or loads[0] in order:
                breaks[index] = (f"chain {index} breaks after {order[-1] if order else 'scan_in'} "
                                 f"({len(loads)} scan inputs behind net {net})")
                break
            order.append(loads[0])
            net = connectivity.net_of.get((loads[0], "QN"))
        for position, flop in enumerate(order, 1):
            place[flop] = (index, position, len(order))
        domains[index] = {connectivity.clock_source(flop) for flop in order}
    return place, domains, breaks, ports


def check_layout(check, view, floorplan, found, fixed_blocks, revision_rows):
    """Placement of the spares and ties against the floorplan, and the spare flip-flops' chains."""
    design = view.design
    for name in list(found) + [row[k] for row in revision_rows for k in ("used", "open") if k in row]:
        component = design.components.get(name)
        if component is None:
            continue
        if component["status"] != "FIXED":
            check.fault(f"{view.label}: {name} is {component['status'] or 'unplaced'}, not FIXED")
        before = floorplan.components.get(name)
        block = name.split("[")[0]
        if block in fixed_blocks:
            if before is None or before["x"] is None:
                check.fault(f"floorplan DEF: {name} is not placed there")
            elif (before["x"], before["y"], before["orient"]) != (component["x"], component["y"], component["orient"]):
                check.fault(f"{view.label}: {name} moved from ({floorplan.um(before['x'])}, {floorplan.um(before['y'])}) "
                            f"{before['orient']} in the floorplan to ({design.um(component['x'])}, "
                            f"{design.um(component['y'])}) {component['orient']}")

    chains, domains, breaks, ports = walk_chains(design, view.connectivity)
    if not ports:
        check.fault(f"{view.label}: no scan_in ports")
    for name, spare in found.items():
        if scan_twin(spare["cell"]["master"]) == spare["cell"]["master"]:
            continue
        if name not in chains:
            check.fault(f"{view.label}: {name} is on no scan chain (SI and QN not on a chain from scan_in)")
            continue
        chain = chains[name][0]
        if chain in breaks:
            check.fault(f"{view.label}: {name} is on chain {chain}, which does not reach scan_out: {breaks[chain]}")
        if domains[chain] != {spare["domain"]}:
            check.fault(f"{view.label}: {name} of a {spare['domain']} group is on chain {chain}, clocked from "
                        f"{'/'.join(sorted(map(str, domains[chain])))}")
    return chains, domains, breaks


def register_distance(design, masters, found):
    """The register farthest from its nearest group as (um, name, group, point), the register count and
    each group's centre. A register is a cell with a clock pin that is no clock gate, macro or spare."""
    groups = defaultdict(list)
    for name, spare in found.items():
        component = design.components[name]
        if component["x"] is not None and component["master"] in masters:
            groups[spare["group"]].append(um_point(design, component, masters))
    centres = {group: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for group, points in groups.items()}
    worst = None
    count = 0
    for name, component in design.components.items():
        macro = masters.get(component["master"])
        if name in found or macro is None or macro["class"] != "CORE" or component["x"] is None:
            continue
        if macro["pins"].get("CLK") != "INPUT" or "GCLK" in macro["pins"]:
            continue
        count += 1
        x, y = um_point(design, component, masters)
        nearest = min(((math.hypot(x - cx, y - cy), group) for group, (cx, cy) in centres.items()), default=None)
        if nearest and (worst is None or nearest[0] > worst[0]):
            worst = (nearest[0], name, nearest[1], (x, y))
    return worst, count, centres


# Table for the ECO engineer

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def write_table(path, args, view, found, centres, chains, revision, revision_rows, cells, fix=None):
    design = view.design

    def at(name):
        component = design.components.get(name)
        if component is None or component["x"] is None:
            return "unplaced"
        return f"{design.um(component['x']):.3f}, {design.um(component['y']):.3f} {component['orient']}"

    lines = [f".. Written by checks/spare_cells.py from the final layout, {args.def_file}; do not edit.", "",
             "Spare cells and revision ties", "=============================", "",
             f"This table is written by checks/spare_cells.py from the final layout ({args.def_file}). "
             "Cell locations are the DEF origins of the cells with their orientation, and a group's centre is the "
             "mean of its cells' centres, all in um. A chain position counts from the chain's scan_in port.", "",
             "Spare groups", "------------", ""]
    rows = []
    flops_by_group = defaultdict(list)
    for name, spare in found.items():
        if SCAN_MASTER.match(spare["master"]):
            flops_by_group[spare["group"]].append(name)
    for group in sorted(centres, key=group_key):
        domain = next(s["domain"] for s in found.values() if s["group"] == group)
        centre = f"{centres[group][0]:.2f}, {centres[group][1]:.2f}"
        for flop in sorted(flops_by_group[group]):
            chain = chains.get(flop)
            rows.append([group, domain, centre, flop.rsplit(".", 1)[1],
                         f"{chain[0]}" if chain else "none", f"{chain[1]} of {chain[2]}" if chain else "none", at(flop)])
    lines += rst_table(["group", "clock", "centre", "flip-flop", "chain", "position", "flip-flop at"], rows)

    if fix is not None:
        logic = [cell["name"] for cell in cells if not cell["master"].startswith(("TIEHI", "TIELO"))]
        used = used_cells(fix, found)
        lines += ["", "Cells left", "----------", "",
                  f"The metal fix of the change list {fix.path} uses the cells below. Every other spare cell is "
                  "still on its group's ties with its outputs open. The ties serve every cell of their group and "
                  "are not counted.", ""]
        rows = []
        for group in sorted(centres, key=group_key):
            domain = next(s["domain"] for s in found.values() if s["group"] == group)
            names = used.get(group, [])
            left = [name for name in logic if name not in names]
            rows.append([group, domain, f"{len(left)} of {len(logic)}", ", ".join(names) or "none",
                         (", ".join(left) or "none") if names else "all"])
        lines += rst_table(["group", "clock", "left", "used by the fix", "cells left"], rows)

    lines += ["", "Revision bits", "-------------", "",
              f"The revision is {revision['value']:#04x}. A metal-only fix moves a bit's net from the tie in use "
              "to the open tie beside it.", ""]
    rows = [[row["bit"], row["value"], row.get("net") or "none", row["used"].rsplit(".", 1)[1], at(row["used"]),
             row["open"].rsplit(".", 1)[1], at(row["open"])] for row in revision_rows]
    lines += rst_table(["bit", "value", "net", "tie in use", "at", "open tie", "at"], rows)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def group_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--floorplan", required=True, help="floorplan DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", required=True, help="RTL of the top, with the spare_group loops")
    parser.add_argument("--register-file", required=True, help="RTL of reg_file, with the REVISION value")
    parser.add_argument("--group", required=True, help="RTL of spare_group")
    parser.add_argument("--revision", required=True, help="RTL of revision_ties")
    parser.add_argument("--fixed-blocks", nargs="+", default=["g_spare_core"],
                        help="generate blocks whose groups the floorplan places and fixes")
    parser.add_argument("--report", required=True)
    parser.add_argument("--table", help="reStructuredText table of the groups and revision bits")
    parser.add_argument("--changes", help="change list of a metal fix, which the final layout must carry out")
    parser.add_argument("--start", help="routed DEF that the change list is written against")
    args = parser.parse_args()

    check = Check()
    lines = [f"Spare cells and revision ties in {args.netlist} and {args.def_file}", ""]
    try:
        if bool(args.changes) != bool(args.start):
            raise InputError("--changes and --start go together")
        top, plan = read_groups(args.top)
        cells, clock_input = read_group_cells(args.group)
        revision = read_revision(args.revision, args.register_file, args.top)
        masters = lef_macros(args.lef)
        fix = Fix(args.changes, read_changes(args.changes)) if args.changes else None
        for path in (args.netlist, args.def_file, args.floorplan) + ((args.start,) if fix else ()):
            if not os.path.isfile(path):
                raise InputError(f"no file {path}")
        synthesized = View("synthesized netlist", VerilogNetlist(args.netlist, top), masters, False)
        final = View("final DEF", Def(args.def_file), masters, True)
        floorplan = Def(args.floorplan)
        start = View("start DEF", Def(args.start), masters, True) if fix else None
    except (InputError, ChangeListError, ValueError, IndexError) as error:
        for name in ("spare_groups", "spare_cells", "spare_area_um2", "revision_ties", "spare_register_distance_um"):
            print(f"FIGURE {name} none")
        print(f"FAIL spare cells: {error}")
        with open(args.report, "w") as out:
            out.write("\n".join(lines + [f"fault: {error}", "FAIL"]) + "\n")
        sys.exit(1)

    expected_groups = sum(group["count"] for group in plan)
    lines.append(f"planned: {expected_groups} groups of {len(cells)} cells ("
                 + ", ".join(f"{g['count']} {g['block']} on {g['clock']}" for g in plan)
                 + f"), {2 * revision['bits']} revision ties, revision {revision['value']:#04x}")

    # The revision that the list makes of the RTL's, from the start layout's ties
    if fix:
        spares = spare_names(plan, cells)
        revision_ties = revision_names(revision)
        check_list(check, start, fix, spares, group_ties(cells, masters), revision_ties)
        start_rows = check_revision(check, start, revision)
        listed = listed_revision(check, fix, revision, revision_ties, start_rows)
        lines.append(f"change list {fix.path} on {args.start}: {len(fix.changes)} lines ("
                     + ", ".join(f"{sum(c.kind == kind for c in fix.changes)} {kind}" for kind in KINDS)
                     + f"), revision {revision['value']:#04x} becomes {listed:#04x}")
        revision = dict(revision, value=listed)

    check_groups(check, synthesized, plan, cells, clock_input, fix)
    check_revision(check, synthesized, revision)
    found = check_groups(check, final, plan, cells, clock_input, fix)
    revision_rows = check_revision(check, final, revision)
    chains, domains, breaks = check_layout(check, final, floorplan, found, set(args.fixed_blocks), revision_rows)
    if fix:
        results = check_changes(check, final, start, fix)
        check_places(check, final, start, set(spares) | set(revision_ties))

    # Figures of the final layout
    complete = defaultdict(int)
    for spare in found.values():
        complete[spare["group"]] += 1
    groups = sum(1 for count in complete.values() if count == len(cells))
    area = sum(masters[s["master"]]["size"][0] * masters[s["master"]]["size"][1]
               for s in found.values() if s["master"] in masters)
    ties = sum(1 for row in revision_rows for key in ("used", "open") if row[key] in final.design.components)
    worst, registers, centres = register_distance(final.design, masters, found)
    if worst is None:
        check.fault(f"{final.label}: no register or no placed group to measure the distance")

    lines.append(f"final DEF: {groups} complete groups, {len(found)} spare cells, {area:.2f} um2, {ties} revision ties")
    for index in sorted(domains):
        members = [n for n, place in chains.items() if place[0] == index and n in found]
        lines.append(f"chain {index} ({'/'.join(sorted(map(str, domains[index])))}): "
                     f"{len(members)} spare flip-flops")
    lines += [f"note: {text}" for _, text in sorted(breaks.items())]
    lines.append("")
    for group in sorted(centres, key=group_key):
        members = sorted((name, spare) for name, spare in found.items() if spare["group"] == group)
        flops = [f"{name.rsplit('.', 1)[1]} chain {chains[name][0]} {chains[name][1]}/{chains[name][2]}"
                 if name in chains else f"{name.rsplit('.', 1)[1]} on no chain"
                 for name, spare in members if SCAN_MASTER.match(spare["master"])]
        lines.append(f"{group} {members[0][1]['domain']} at ({centres[group][0]:.2f}, {centres[group][1]:.2f}): "
                     + ", ".join(flops))
    lines.append("")
    if fix:
        lines.append("change list lines in the final DEF:")
        for change, present, net in results:
            state = "no cell" if not present else "as listed" if net == change.to_net else \
                f"on {net or 'no net'}, not as listed"
            lines.append(f"line {change.line} {change.kind} {change.instance} {change.pin}: {change.from_net} -> "
                         f"{change.to_net}: {state}")
        lines.append("")
        lines.append("The synthesized netlist is the patched RTL's, which builds the fix's logic with cells of its own "
                     "and has none of the cells that the list uses in their groups; the equivalence checks pair the "
                     "two.")
        lines.append("")
        for group, names in sorted(used_cells(fix, found).items(), key=lambda item: group_key(item[0])):
            lines.append(f"{group} used by the fix: {', '.join(names)}")
        lines.append("")
    if worst:
        lines.append(f"largest distance from a register to its nearest group: {worst[0]:.1f} um, {worst[1]} at "
                     f"({worst[3][0]:.2f}, {worst[3][1]:.2f}), nearest {worst[2]}; {registers} registers (not judged)")
    lines.append("")
    lines += [f"fault: {fault}" for fault in check.faults]
    lines.append("PASS" if not check.faults else "FAIL")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    if args.table:
        write_table(args.table, args, final, found, centres, chains, revision, revision_rows, cells, fix)

    print(f"FIGURE spare_groups {groups}")
    print(f"FIGURE spare_cells {len(found)}")
    print(f"FIGURE spare_area_um2 {area:.2f}")
    print(f"FIGURE revision_ties {ties}")
    print(f"FIGURE spare_register_distance_um {worst[0]:.1f}" if worst else "FIGURE spare_register_distance_um none")
    if worst:
        print(f"farthest register from a group: {worst[1]}, {worst[0]:.1f} um from {worst[2]}")
    if check.faults:
        for fault in check.faults[:SHOWN_FAULTS]:
            print(f"FAIL spare cells: {fault}")
        if len(check.faults) > SHOWN_FAULTS:
            print(f"FAIL spare cells: {len(check.faults) - SHOWN_FAULTS} more in {args.report}")
        sys.exit(1)
    if fix:
        print(f"PASS spare cells: {groups} groups and {2 * revision['bits']} revision ties in both netlists as planned "
              f"with the {len(fix.changes)} changes of {fix.path}, fixed in place, revision {revision['value']:#04x} "
              "on its ties")
        return
    print(f"PASS spare cells: {groups} groups and {2 * revision['bits']} revision ties in both netlists as planned, "
          f"fixed in place, revision {revision['value']:#04x} on its ties")


if __name__ == "__main__":
    main()
