"""Routing layers of the nets that a metal fix's change list names, read from the start layout's DEF."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from change_list import ChangeListError, read_changes

PLATFORM = os.environ.get("PLATFORM_DIR",
                          os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")

# The fix reroutes its nets on M2 to M5 and lands on cell pins in M1. Rerouting
# removes a net's old wiring, so any of it above M5 would change a frozen mask.
REROUTE_LAYERS = ("M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4")

# The two ties of a revision bit stand side by side, so its splice stays local.
REVISION_REACH_UM = 1.0

ROLES = ["rerouted", "revision", "group tie"]
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
IGNORED_OPTIONS = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "NONDEFAULTRULE",
                   "SHIELDNET", "XTALK", "FREQUENCY"}


class NetError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def lef_vias(path):
    """Layers of each fixed via of the technology LEF."""
    try:
        with open(path) as f:
            text = f.read()
    except OSError as error:
        raise NetError(f"cannot read the technology LEF {path}: {error.strerror}")
    vias = {}
    for match in re.finditer(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        vias[match.group(1)] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M))
    if not vias:
        raise NetError(f"{path}: no VIA definitions")
    return vias


def statements(lines, first):
    """DEF statements of a section as single strings, from the line after its header to its END."""
    statement = []
    for number, line in lines:
        stripped = line.strip()
        if not statement and stripped.startswith("END "):
            return
        if not stripped:
            continue
        statement.append(stripped)
        if stripped.endswith(";"):
            yield number, " ".join(statement)
            statement = []
    raise NetError(f"the section that starts on line {first} has no END")


def read_def(path, wanted_nets):
    """Units, via layers, component masters and places, and the connections and wiring of the wanted nets."""
    design = {"units": None, "vias": {}, "components": {}, "nets": {}}
    try:
        with open(path) as f:
            lines = enumerate(f, 1)
            for number, line in lines:
                words = line.split()
                if not words:
                    continue
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif words[0] == "VIAS":
                    for _, text in statements(lines, number):
                        via = text.split()
                        if via[0] != "-":
                            raise NetError(f"{path}: cannot read the via '{text[:80]}'")
                        layers = set(re.findall(r"\+\s*RECT\s+(\S+)", text))
                        generated = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
                        if generated:
                            layers |= set(generated.groups())
                        if not layers:
                            raise NetError(f"{path}: via {via[1]} names no layer")
                        design["vias"][via[1]] = layers
                elif words[0] == "COMPONENTS":
                    for component_line, text in statements(lines, number):
                        component = text.split()
                        if len(component) < 3 or component[0] != "-":
                            raise NetError(f"{path} line {component_line}: cannot read the component '{text[:80]}'")
                        place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                        design["components"][unescape(component[1])] = {
                            "master": component[2], "x": int(place.group(1)) if place else None,
                            "y": int(place.group(2)) if place else None}
                elif words[0] == "NETS":
                    for statement_line, text in statements(lines, number):
                        words = text.split()
                        if len(words) < 2 or words[0] != "-":
                            raise NetError(f"{path} line {statement_line}: cannot read the net '{text[:80]}'")
                        name = unescape(words[1])
                        if name in wanted_nets:
                            design["nets"][name] = read_net(text, statement_line, path)
    except OSError as error:
        raise NetError(f"cannot read {path}: {error.strerror}")
    if design["units"] is None:
        raise NetError(f"{path}: no UNITS DISTANCE MICRONS")
    return design


def read_net(text, number, path):
    """Connections and the routing words of one net: each layer, and each via by name."""
    parts = re.split(r"\s\+\s+", " " + text.rstrip(";").strip())
    connections = [(unescape(instance), unescape(pin))
                   for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", parts[0])]
    layers, vias = set(), set()
    for part in parts[1:]:
        keyword = part.split()[0]
        if keyword in IGNORED_OPTIONS:
            continue
        if keyword not in ROUTING:
            raise NetError(f"{path} line {number}: cannot read the net option '+ {part[:60]}'")
        pieces = re.split(r"\bNEW\b", part[len(keyword):])
        for piece in pieces:
            words = re.sub(r"\([^)]*\)", " ", piece).split()
            if not words:
                raise NetError(f"{path} line {number}: a wire without a layer")
            layers.add(words[0])
            rest = iter(words[1:])
            for word in rest:
                if word in ("MASK", "STYLE", "TAPERRULE"):
                    next(rest, None)
                elif word in ("RECT", "VIRTUAL", "TAPER") or word in ORIENTATIONS:
                    continue
                elif re.fullmatch(r"[A-Za-z_][\w.\-\[\]]*", word):
                    vias.add(word)
                else:
                    raise NetError(f"{path} line {number}: cannot read '{word}' in the wiring of {parts[0].split()[1]}")
    return {"connections": connections, "layers": layers, "vias": vias}


def net_layers(net, design, tech_vias):
    """Every layer that a net's wiring uses, its vias' layers included."""
    layers = set(net["layers"])
    for via in net["vias"]:
        if via in design["vias"]:
            layers |= design["vias"][via]
        elif via in tech_vias:
            layers |= tech_vias[via]
        else:
            raise NetError(f"via {via} is defined neither in the DEF nor in the technology LEF")
    return layers


def layer_key(name):
    match = re.fullmatch(r"([A-Za-z]+)(\d+)", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def tie_driver(net, design):
    """The tie cell on a net, if one drives it."""
    for instance, _ in net["connections"]:
        master = design["components"].get(instance, {}).get("master", "")
        if master.startswith(("TIEHI", "TIELO")):
            return instance
    return None


def revision_result(net, numbers, changes, design, faults):
    """A revision net passes when each tie that joins it stands beside the tie it replaces."""
    tie = tie_driver(design["nets"][net], design)
    results = []
    for change in changes:
        if change.line not in numbers or change.to_net != net:
            continue
        if tie is None:
            faults.append(f"{change.where()}: net {net} has no tie cell, so the revision move is not "
                          "a tie swap")
            results.append("no tie on the net")
            continue
        new, old = design["components"].get(change.instance), design["components"][tie]
        if new is None or new["x"] is None or old["x"] is None:
            results.append("unplaced")
            faults.append(f"{change.where()}: {change.instance} or {tie} is not placed")
            continue
        distance = math.hypot(new["x"] - old["x"], new["y"] - old["y"]) / design["units"]
        if distance > REVISION_REACH_UM:
            faults.append(f"{change.where()}: {change.instance} is {distance:.3f} um from {tie}, beyond "
                          f"the {REVISION_REACH_UM:g} um of a local splice")
        results.append(f"{change.instance.rsplit('.', 1)[1]} takes over from {tie.rsplit('.', 1)[1]} "
                       f"{distance:.3f} um away, spliced, not rerouted")
    return "; ".join(results) or "left by its tie, spliced, not rerouted"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that the change list starts from")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tech-lef", default=TECH_LEF)
    args = parser.parse_args()

    faults = []
    lines = [f"Nets of the change list {args.changes} in {args.def_file}", "",
             f"A rerouted net must have its wiring in {', '.join(REROUTE_LAYERS)} alone, vias included. A revision "
             f"net is spliced at its tie end, which must lie within {REVISION_REACH_UM:g} um of the tie that takes it "
             "over. A group's tie net is listed and not judged.", ""]
    try:
        changes = read_changes(args.changes)
        tech_vias = lef_vias(args.tech_lef)
        wanted = {change.from_net for change in changes} | {change.to_net for change in changes}
        design = read_def(args.def_file, wanted)
    except (ChangeListError, NetError) as error:
        print(f"FAIL eco nets: {error}")
        with open(args.report, "w") as out:
            out.write("\n".join(lines + [f"fault: {error}", "FAIL"]) + "\n")
        sys.exit(1)

    # Each line against the DEF, and the role of each net it names
    roles = {}
    for change in changes:
        where = change.where()
        if change.instance not in design["components"]:
            faults.append(f"{where}: no cell {change.instance} in the DEF")
        for net in (change.from_net, change.to_net):
            if net not in design["nets"]:
                faults.append(f"{where}: no net {net} in the DEF")
        if change.from_net in design["nets"] and \
                (change.instance, change.pin) not in design["nets"][change.from_net]["connections"]:
            faults.append(f"{where}: {change.instance} {change.pin} is not on net {change.from_net} in the DEF")

        group = change.instance.rsplit(".", 1)[0] + "."
        for end, net in (("from", change.from_net), ("to", change.to_net)):
            if net not in design["nets"]:
                continue
            tie = tie_driver(design["nets"][net], design)
            if change.kind == "revision":
                role = "revision"
            elif change.kind == "connect" and end == "from" and tie and tie.startswith(group):
                role = "group tie"
            else:
                role = "rerouted"

            # A net named twice takes the stricter role
            previous, numbers = roles.get(net, (role, []))
            roles[net] = (min(previous, role, key=ROLES.index), numbers + [change.line])

    # Layers and judgement, net by net
    rows = [("net", "role", "lines", "layers", "result")]
    for net, (role, numbers) in sorted(roles.items()):
        try:
            layers = net_layers(design["nets"][net], design, tech_vias)
        except NetError as error:
            faults.append(f"net {net}: {error}")
            continue
        shown = " ".join(sorted(layers, key=layer_key)) or "no wiring"
        outside = sorted(layers - set(REROUTE_LAYERS), key=layer_key)
        if role == "rerouted":
            result = "pass" if not outside else f"FAIL: wiring in {' '.join(outside)}"
            if outside:
                faults.append(f"net {net} (change list line {', '.join(map(str, numbers))}) has release wiring in "
                              f"{' '.join(outside)}, which rerouting would remove")
        elif role == "group tie":
            result = "not judged, the group's tie net" + (f" (wiring in {' '.join(outside)})" if outside else "")
        else:
            result = revision_result(net, numbers, changes, design, faults)
        rows.append((net, role, ",".join(map(str, numbers)), shown, result))

    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append("")
    rerouted = sum(1 for role, _ in roles.values() if role == "rerouted")
    lines += [f"fault: {fault}" for fault in faults]
    lines.append("PASS" if not faults else "FAIL")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")

    if faults:
        for fault in faults:
            print(f"FAIL eco nets: {fault}")
        sys.exit(1)
    print(f"PASS eco nets: {rerouted} rerouted nets in {' '.join(REROUTE_LAYERS)}, "
          f"{sum(1 for role, _ in roles.values() if role == 'revision')} revision nets spliced locally")


if __name__ == "__main__":
    main()
