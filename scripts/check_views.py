"""Checks the hand-off views against the RTL top and the final layout."""

import argparse
import os
import re
import sys

PORT = re.compile(r"\b(input|output|inout)\s+(?:(?:logic|wire|reg)\b)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)(?=\s*(?:[,;)]|$))")


def bits(ports):
    """{bit name: direction} of {name: (direction, msb, lsb)}"""
    found = {}
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            found[name] = direction
            continue
        for index in range(min(msb, lsb), max(msb, lsb) + 1):
            found[f"{name}[{index}]"] = direction
    return found


def header_ports(text, top):
    """Ports of module top with their declarations, from an ANSI header or a netlist's body."""
    match = re.search(rf"\bmodule\s+\\?{top}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        return None
    body = re.sub(r"//[^\n]*|/\*.*?\*/", "", match.group(1), flags=re.S)
    header = body.split(");", 1)[0]
    if PORT.search(header):
        body = header
    declared = len(re.findall(r"(?:^|[(,;])\s*(?:input|output|inout)\b", body, re.M))
    found = PORT.findall(body)
    if len(found) != declared:
        sys.exit(f"FAIL views: {declared - len(found)} port declarations of {top} that this check cannot read")
    ports = {}
    for direction, msb, lsb, name in found:
        ports[name] = (direction, None if msb == "" else int(msb), None if lsb == "" else int(lsb))
    return ports


def layout(path):
    """The die's width and height and each signal pin's shapes, in microns, from a DEF."""
    die, scale, pins, name, shapes = None, None, {}, None, []
    in_pins = False
    with open(path) as f:
        for line in f:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = int(words[3])
            elif words[:1] == ["DIEAREA"] and scale:
                x0, y0, x1, y1 = (int(v) for v in re.findall(r"-?\d+", line))
                die = ((x1 - x0) / scale, (y1 - y0) / scale)
            elif words[:1] == ["PINS"]:
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[:1] == ["-"]:
                name, shapes = words[1], []
            elif in_pins and words[:2] == ["+", "LAYER"]:
                shapes.append((words[2], [int(v) for v in re.findall(r"-?\d+", line.split(words[2], 1)[1])]))
            elif in_pins and words[:1] == ["+"] and words[1] in ("FIXED", "PLACED", "COVER"):
                x, y = (int(v) for v in re.findall(r"-?\d+", line)[:2])
                orient = words[-2] if words[-1] == ";" else words[-1]
                if orient != "N":
                    pins[name] = orient
                else:
                    pins[name] = [(layer, (round((x + a) / scale, 3), round((y + b) / scale, 3),
                                           round((x + c) / scale, 3), round((y + d) / scale, 3)))
                                  for layer, (a, b, c, d) in shapes]
    return die, pins


def check_lef(path, top, ports, die, placed, faults):
    with open(path) as f:
        text = f.read()
    macro = re.search(rf"^MACRO\s+{top}\s*$(.*?)^END\s+{top}\s*$", text, re.S | re.M)
    if not macro:
        faults.append(f"lef: no MACRO {top}")
        return
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
    if not size:
        faults.append("lef: no SIZE")
        return
    width, height = float(size.group(1)), float(size.group(2))
    if abs(width - die[0]) > 0.001 or abs(height - die[1]) > 0.001:
        faults.append(f"lef: SIZE {width} BY {height} differs from the die's {die[0]} by {die[1]}")

    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name = match.group(1).replace("\\", "")
        pins[name] = match.group(2)
    for name, direction in ports.items():
        pin = pins.get(name)
        if pin is None:
            faults.append(f"lef: port {name} has no pin")
            continue
        stated = re.search(r"DIRECTION\s+(\w+)", pin)
        if not stated or stated.group(1).lower() != direction:
            faults.append(f"lef: pin {name} is not {direction.upper()}")
        rects = rects_by_layer(pin)
        if not rects:
            faults.append(f"lef: pin {name} has no shape")
        elif not any(on_edge(rect, width, height) for _, rect in rects):
            faults.append(f"lef: pin {name} lies off the block's edge")
        elif any(layer not in SIGNAL_LAYERS for layer, _ in rects):
            faults.append(f"lef: pin {name} is on {sorted({layer for layer, _ in rects})}, not M1 to M7")
        if name not in placed:
            faults.append(f"lef: port {name} has no pin in the layout")
        elif isinstance(placed[name], str):
            faults.append(f"lef: the layout's pin {name} is turned {placed[name]}, which this check does not read")
        elif sorted(rects) != sorted(placed[name]):
            faults.append(f"lef: pin {name} at {sorted(rects)} differs from the layout's {sorted(placed[name])}")

    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None:
            faults.append(f"lef: supply {name} has no pin")
            continue
        if not re.search(rf"USE\s+{use}", pin):
            faults.append(f"lef: supply {name} is not USE {use}")
        if not any(layer == "M9" for layer, _ in rects_by_layer(pin)):
            faults.append(f"lef: supply {name} has no shape on M9")

    if not re.search(r"^\s*OBS\b", body, re.M):
        faults.append("lef: no obstructions")
    extra = sorted(set(pins) - set(ports) - {"VDD", "VSS"})
    if extra:
        faults.append(f"lef: {len(extra)} pins that the RTL top lacks, such as {extra[0]}")
    return len(pins)


SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}


def rects_by_layer(text):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            found.append((layer, tuple(float(v) for v in words[1:5])))
    return found


def on_edge(rect, width, height):
    x0, y0, x1, y1 = rect
    return min(x0, x1) <= 0.001 or min(y0, y1) <= 0.001 or max(x0, x1) >= width - 0.001 \
        or max(y0, y1) >= height - 0.001


def liberty_groups(text, kind):
    """(name, body) of every group of this kind, matched by braces."""
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth, end = 1, match.end()
        while depth and end < len(text):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        yield match.group(1).strip(), text[match.end():end - 1]


def check_liberty(path, top, ports, faults, label):
    """Pins and arcs of a timing model against the RTL top"""
    with open(path) as f:
        text = f.read()
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")]*)\"?\s*\)", text, re.M)
    stem = os.path.splitext(os.path.basename(path))[0]
    if not library or library.group(1).strip() != stem:
        faults.append(f"liberty {label}: library {library.group(1).strip() if library else None} is not named {stem}")
    cells = [body for name, body in liberty_groups(text, "cell") if name == top]
    if not cells:
        faults.append(f"liberty {label}: no cell {top}")
        return
    cell = cells[0]

    # Bus groups hold their bits as pins; the bus names the direction
    pins = {}
    arcs = []
    bus_spans = []
    for name, body in liberty_groups(cell, "bus"):
        bus_spans.append(body)
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body)
        for bit, pin_body in liberty_groups(body, "pin"):
            bit = bit.replace("\\", "")
            if "[" not in bit:
                bit = f"{name}[{bit}]"
            pins[bit] = direction.group(1) if direction else None
            arcs.append((bit, pin_body))
        width = bus_width(text, body)
        if width and not any(k.startswith(name + "[") for k in pins):
            for index in range(width[0], width[1] + 1):
                pins[f"{name}[{index}]"] = direction.group(1) if direction else None
        arcs.append((name, body))
    flat = cell
    for body in bus_spans:
        flat = flat.replace(body, "")
    for name, body in liberty_groups(flat, "pin"):
        name = name.replace("\\", "")
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body)
        pins[name] = direction.group(1) if direction else None
        arcs.append((name, body))

    for name, direction in ports.items():
        if name not in pins:
            faults.append(f"liberty {label}: port {name} has no pin")
        elif pins[name] != direction:
            faults.append(f"liberty {label}: pin {name} is {pins[name]}, not {direction}")

    extra = sorted(set(pins) - set(ports))
    if extra:
        faults.append(f"liberty {label}: {len(extra)} pins that the RTL top lacks, such as {extra[0]}")

    clocked = {name for name, body in arcs if name in pins for _, timing in liberty_groups(body, "timing")
               if re.search(r"\brelated_pin\s*:\s*\"?clk_core\"?", timing)}
    if not clocked:
        faults.append(f"liberty {label}: no arc related to clk_core")
    return {"count": len(pins), "clocked": len(clocked)}


def bus_width(text, body):
    kind = re.search(r"\bbus_type\s*:\s*\"?(\w+)", body)
    if not kind:
        return None
    for name, type_body in liberty_groups(text, "type"):
        if name == kind.group(1):
            start = re.search(r"bit_from\s*:\s*(\d+)", type_body)
            end = re.search(r"bit_to\s*:\s*(\d+)", type_body)
            if start and end:
                return sorted((int(start.group(1)), int(end.group(1))))
    return None


def netlist_nets(text, top):
    """Nets of module top that reach two or more pins or ports."""
    match = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, re.S)
    body = match.group(1)
    uses = {}
    for name in re.findall(r"\.\w+\s*\(\s*(\\\S+|[\w\[\]]+)\s*\)", body):
        name = name.replace("\\", "")
        uses[name] = uses.get(name, 0) + 1
    for name in bits(header_ports(text, top)):
        uses[name] = uses.get(name, 0) + 1
    return {name for name, count in uses.items() if count >= 2}


def spef_nets(path):
    names = {}
    annotated = set()
    in_map = False
    with open(path) as f:
        for line in f:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1].replace("\\", "")
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) >= 3 and float(words[2]) > 0:
                    annotated.add(names.get(words[1], words[1].replace("\\", "")))
    return annotated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True, help="the RTL file of the top")
    parser.add_argument("--def", dest="def_file", required=True, help="the final layout, for the die's size")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()

    faults = []
    name = os.path.join(args.views, args.top)
    models = [(m, c) for m in args.modes for c in args.corners]
    files = [f"{name}.gds", f"{name}.lef", f"{name}.v"] + [f"{name}_{m}_{c}.lib" for m, c in models] \
        + [f"{name}_{c}.spef" for c in args.corners] + [f"{name}_{m}.sdc" for m in args.modes]
    for path in files:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"missing or empty: {path}")
        else:
            print(f"file {path} {os.path.getsize(path)} bytes")

    # A GDS starts with its HEADER record
    if os.path.isfile(f"{name}.gds"):
        with open(f"{name}.gds", "rb") as f:
            if f.read(4) != b"\x00\x06\x00\x02":
                faults.append(f"gds: {name}.gds does not start with a GDS header")

    with open(args.rtl) as f:
        rtl_ports = header_ports(f.read(), args.top)
    if not rtl_ports:
        sys.exit(f"FAIL views: no module {args.top} in {args.rtl}")
    ports = bits(rtl_ports)
    print(f"rtl: {len(rtl_ports)} ports, {len(ports)} bits")
    die, placed = layout(args.def_file)
    if die is None or not placed:
        sys.exit(f"FAIL views: no DIEAREA, UNITS or PINS in {args.def_file}")

    if os.path.isfile(f"{name}.lef"):
        count = check_lef(f"{name}.lef", args.top, ports, die, placed, faults)
        print(f"lef: {count} pins, die {die[0]} by {die[1]} um")

    for mode, corner in models:
        path = f"{name}_{mode}_{corner}.lib"
        if not os.path.isfile(path):
            continue
        model = check_liberty(path, args.top, ports, faults, f"{mode} {corner}")
        if not model:
            continue
        print(f"liberty {mode} {corner}: {model['count']} pins, {model['clocked']} with an arc related to clk_core")

    nets = set()
    if os.path.isfile(f"{name}.v"):
        with open(f"{name}.v") as f:
            text = f.read()
        netlist_ports = header_ports(text, args.top)
        if netlist_ports is None:
            faults.append(f"netlist: no module {args.top}")
        else:
            for port in sorted(set(rtl_ports) | set(netlist_ports)):
                if rtl_ports.get(port) != netlist_ports.get(port):
                    faults.append(f"netlist: port {port} is {netlist_ports.get(port)} against {rtl_ports.get(port)} "
                                  "in the RTL")
            nets = netlist_nets(text, args.top)
            if not nets:
                faults.append("netlist: no connected nets")
            print(f"netlist: {len(netlist_ports)} ports, {len(nets)} nets with two pins or more")

    for corner in args.corners:
        path = f"{name}_{corner}.spef"
        if not os.path.isfile(path) or not nets:
            continue
        annotated = spef_nets(path)
        missing = sorted(nets - annotated)
        print(f"spef {corner}: {len(annotated)} nets annotated, {len(missing)} of the netlist's without")
        if missing:
            faults.append(f"spef {corner}: {len(missing)} nets without parasitics, such as {missing[0]}")

    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        sys.exit(f"FAIL views: {len(faults)} faults")
    print("PASS views")


if __name__ == "__main__":
    main()
