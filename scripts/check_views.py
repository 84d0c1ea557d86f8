"""Checks the hand-off views against the RTL top and the final layout."""

import argparse
import bisect
import os
import re
import shlex
import subprocess
import sys

from lef_openings import read_shapes, routing_rules, routing_spacings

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


def check_lef(path, top, ports, die, placed, spacings, faults, shapes=None, rules=None):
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
    metal = opening_metal(shapes, pins, rules, faults) if shapes else None
    if shapes and metal is None:
        return len(pins), {}
    layers = check_obstructions(body, pins, width, height, spacings, faults, metal)
    return len(pins), layers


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


SCALE = 1000


def obstruction_rects(body):
    """{layer: [rect]} of the macro's OBS block in database units, and the block's text."""
    block = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    found = {}
    if not block:
        return found, ""
    for layer, rect in rects_by_layer(block.group(1)):
        found.setdefault(layer, []).append(tuple(round(v * SCALE) for v in rect))
    return found, block.group(1)


def unread_shapes(text):
    """Shape statements of a pin or OBS block other than a plain RECT."""
    found = []
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["RECT"] and (len(words) != 6 or words[5] != ";"):
            found.append(line.strip())
        elif words[:1] in (["POLYGON"], ["PATH"], ["VIA"], ["WIDTH"]):
            found.append(line.strip())
    return found


def groups(boxes):
    """How many groups the boxes form, counting boxes that overlap as one."""
    parent = list(range(len(boxes)))

    def root(i):
        while parent[i] != i:
            i = parent[i]
        return i

    for i, (ax0, ay0, ax1, ay1) in enumerate(boxes):
        for j, (bx0, by0, bx1, by1) in enumerate(boxes[:i]):
            if ax0 < bx1 and bx0 < ax1 and ay0 < by1 and by0 < ay1:
                parent[root(i)] = root(j)
    return len({root(i) for i in range(len(boxes))})


def check_obstructions(body, pins, width, height, spacings, faults, metal=None):
    """Counts of pins, openings and obstruction rectangles by layer.

    The die is cut into cells at every edge of an obstruction, a pin, a pin
    grown by its layer's spacing and the block metal {layer: [box]} that an
    opening must not expose, so each cell lies wholly inside or outside each
    of them. A cell under an obstruction must be outside every grown pin,
    which also rules out an obstruction that only touches a pin, unless it is
    over such block metal, which must be under an obstruction. A cell outside
    every grown pin must be under an obstruction.
    """
    obstructions, block = obstruction_rects(body)
    unread = unread_shapes(block)
    unread += [line for text in pins.values() for line in unread_shapes(text)]
    if unread:
        faults.append(f"lef: {len(unread)} pin or obstruction shapes that this check cannot read, "
                      f"such as '{unread[0]}'")
        return {}
    shapes = {}
    for name, text in pins.items():
        for layer, rect in rects_by_layer(text):
            shapes.setdefault(layer, []).append((name, tuple(round(v * SCALE) for v in rect)))
    unknown = sorted(set(shapes) - set(spacings))
    if unknown:
        faults.append(f"lef: pins on {unknown}, which the technology has no spacing for")
        return {}

    # The block owns every routing layer up to its highest pin layer
    routing = list(spacings)
    owned = routing[:max(routing.index(layer) for layer in shapes) + 1] if shapes else []
    for layer in owned:
        if layer not in obstructions:
            faults.append(f"lef: no obstruction on {layer}")

    die = (0, 0, round(width * SCALE), round(height * SCALE))
    counts = {}
    for layer in [layer for layer in owned if layer in obstructions]:
        rects = obstructions[layer]
        spacing = spacings[layer]
        here = shapes.get(layer, [])
        grown = [(name, (x0 - spacing, y0 - spacing, x1 + spacing, y1 + spacing)) for name, (x0, y0, x1, y1) in here]
        exposed = (metal or {}).get(layer, [])
        boxes = rects + [box for _, box in here] + [box for _, box in grown] + exposed
        xs = sorted({min(max(v, die[0]), die[2]) for box in boxes for v in (box[0], box[2])} | {die[0], die[2]})
        ys = sorted({min(max(v, die[1]), die[3]) for box in boxes for v in (box[1], box[3])} | {die[1], die[3]})
        covered, near, open_area, open_at, bare_area, bare_at = set(), set(), 0, None, 0, None
        for left, right in zip(xs, xs[1:]):
            column = [r for r in rects if r[0] <= left and r[2] >= right]
            column_pins = [(name, box) for name, box in here if box[0] <= left and box[2] >= right]
            column_grown = [(name, box) for name, box in grown if box[0] <= left and box[2] >= right]
            column_metal = [box for box in exposed if box[0] <= left and box[2] >= right]
            for bottom, top in zip(ys, ys[1:]):
                blocked = any(r[1] <= bottom and r[3] >= top for r in column)
                pin = next((name for name, box in column_pins if box[1] <= bottom and box[3] >= top), None)
                close = next((name for name, box in column_grown if box[1] <= bottom and box[3] >= top), None)
                under = any(box[1] <= bottom and box[3] >= top for box in column_metal)
                if blocked and pin:
                    covered.add(pin)
                elif blocked and close and not under:
                    near.add(close)
                elif under and not blocked:
                    bare_area += (right - left) * (top - bottom)
                    bare_at = bare_at or (left / SCALE, bottom / SCALE)
                elif not blocked and not close:
                    open_area += (right - left) * (top - bottom)
                    open_at = open_at or (left / SCALE, bottom / SCALE)
        if covered:
            faults.append(f"lef: {layer} obstruction covers {len(covered)} pins, such as {sorted(covered)[0]}")
        if near:
            faults.append(f"lef: {layer} obstruction comes within the spacing of {spacing / SCALE} um of "
                          f"{len(near)} pins, such as {sorted(near)[0]}")
        if open_area:
            faults.append(f"lef: {layer} obstruction leaves {open_area / SCALE ** 2:.3f} um2 open away from the pins, "
                          f"such as at {open_at}")
        if bare_area:
            faults.append(f"lef: {layer} openings leave {bare_area / SCALE ** 2:.6f} um2 of block metal without "
                          f"obstruction, such as at {bare_at}")
        counts[layer] = (len({name for name, _ in here}), len(here), groups([box for _, box in grown]), len(rects),
                         spacing)
    return counts


def minus(box, cuts):
    """Parts of box outside every cut."""
    parts = [box]
    for cx0, cy0, cx1, cy1 in cuts:
        remaining = []
        for x0, y0, x1, y1 in parts:
            if cx0 >= x1 or cx1 <= x0 or cy0 >= y1 or cy1 <= y0:
                remaining.append((x0, y0, x1, y1))
                continue
            if y0 < cy0:
                remaining.append((x0, y0, x1, cy0))
            if cy1 < y1:
                remaining.append((x0, cy1, x1, y1))
            if x0 < cx0:
                remaining.append((x0, max(y0, cy0), cx0, min(y1, cy1)))
            if cx1 < x1:
                remaining.append((cx1, max(y0, cy0), x1, min(y1, cy1)))
        parts = remaining
    return parts


def opening_metal(path, pins, rules, faults):
    """Block metal that the openings must not expose, {layer: [box]}, from the final layout's shape list.

    That is every listed shape's part inside a pin grown by its layer's
    spacing, less the pins, and less the end zone of each pin of the shape's
    own net: the pin lengthened by the layer's end-of-line keep-out at both
    ends. No wire of another net fits between such a pin and the obstruction
    beyond its end zone.
    """
    try:
        windows, listed, shapes = read_shapes(path)
    except (OSError, ValueError) as error:
        faults.append(f"lef: block shapes: {error}")
        return None
    found = sorted((layer, tuple(round(v * SCALE) for v in rect))
                   for text in pins.values() for layer, rect in rects_by_layer(text))
    if found != sorted((layer, box) for layer, _, _, box in listed):
        faults.append(f"lef: the block shape list's {len(listed)} pin shapes differ from the abstract's {len(found)}")
        return None
    metal, counts = {}, {}
    for layer in sorted({layer for layer, _ in found}):
        rule = rules.get(layer)
        if rule is None:
            continue
        spacing, zone = rule["spacing"], rule["keepout"]
        if windows.get(layer, -1) < spacing:
            faults.append(f"lef: the block shape list's window on {layer} is narrower than the spacing")
            continue
        if zone >= rule["width"] + 2 * rule["min_spacing"]:
            faults.append(f"lef: the end-of-line keep-out on {layer} leaves room for a wire beyond a pin")
        here = [(net, box) for lay, _, net, box in listed if lay == layer]
        for lay, _, net, (x0, y0, x1, y1) in shapes:
            if lay != layer:
                continue
            cuts = [box for _, box in here]
            for owner, (px0, py0, px1, py1) in here:
                if owner == net:
                    long = px1 - px0 >= py1 - py0
                    cuts.append((px0 - zone * long, py0 - zone * (not long), px1 + zone * long,
                                 py1 + zone * (not long)))
            parts = []
            for _, (px0, py0, px1, py1) in here:
                hole = (px0 - spacing, py0 - spacing, px1 + spacing, py1 + spacing)
                piece = (max(x0, hole[0]), max(y0, hole[1]), min(x1, hole[2]), min(y1, hole[3]))
                if piece[0] < piece[2] and piece[1] < piece[3]:
                    parts += minus(piece, cuts)
            if parts:
                metal.setdefault(layer, []).extend(parts)
                counts[layer] = counts.get(layer, 0) + 1
        print(f"lef {layer}: {counts.get(layer, 0)} block shapes reach into the openings")
    return metal


def read_at_top(session, tech, libraries, lef, top, width, height, spacings, layers, faults):
    """Reads the abstract in a layout session with one instance of it, and compares what it counts."""
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "read_abstract.tcl")
    env = dict(os.environ, TECH_LEF=tech, LIBRARY_LEFS=" ".join(libraries), ABSTRACT_LEF=lef, TOP=top)
    try:
        result = subprocess.run(shlex.split(session) + [script], env=env,
                                capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        faults.append(f"top level: cannot read the abstract: {error}")
        return
    output = result.stdout + result.stderr
    messages = [line for line in output.splitlines() if re.match(r"\[(ERROR|WARNING)|Error", line)]
    if result.returncode != 0 or messages:
        faults.append(f"top level: reading the abstract ended with {result.returncode} and "
                      f"{len(messages)} errors or warnings: {(messages or output.splitlines()[-1:] or [''])[0]}")
        return
    read = {}
    for line in output.splitlines():
        words = line.split()
        if words[:1] == ["abstract:"]:
            read[tuple(words[1:-1])] = words[-1]
    instance = [key for key in read if key[:1] == ("instance",)]
    if not instance or instance[0][2:] != ("0", "0", str(round(width * SCALE))) \
            or read[instance[0]] != str(round(height * SCALE)):
        faults.append(f"top level: no instance of {top} with the abstract's size")
    for layer, spacing in spacings.items():
        if read.get(("spacing", layer)) != str(spacing):
            faults.append(f"top level: spacing on {layer} is {read.get(('spacing', layer))}, against {spacing} here")
    for layer, (_, shapes, _, rects, _) in layers.items():
        if read.get(("pin_shapes", layer), "0") != str(shapes):
            faults.append(f"top level: {read.get(('pin_shapes', layer))} pin shapes on {layer}, against {shapes} here")
        if read.get(("obstructions", layer)) != str(rects):
            faults.append(f"top level: {read.get(('obstructions', layer))} obstructions on {layer}, against {rects} here")
    print(f"top level: read the abstract with {read.get(('pins',))} pins and placed one instance of {top}")


def liberty_groups(text, kind):
    """(name, body) of every group of this kind, matched by braces."""
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth, end = 1, match.end()
        while depth and end < len(text):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        yield match.group(1).strip(), text[match.end():end - 1]


def check_liberty(path, top, ports, faults, label):
    """Pins and arcs of a timing model against the RTL top; the model's text and pin groups for the arc check"""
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
    return {"text": text, "pins": dict(arcs), "count": len(pins), "clocked": len(clocked)}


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


# The model's arcs against the block's own timing
# A model arc may differ from the block's timing by TOLERANCE_PS plus the
# estimated error of interpolating its table at the reference point. The model
# is written from the same timing as the report, so what remains is the
# writer's rounding to 0.01 ps and how it takes the worst path at each table
# point, under 1 ps here. 2 ps stays well below the faults that the check is
# for: the clock uncertainty (8 and 27 ps), the 5% derate on a clock-to-output
# (about 20 ps), another corner's delays, and a clock port's slew taken at the
# end of its range (8 to 40 ps).
TOLERANCE_PS = 2.0

TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0}
CAP_UNITS = {"ff": 1.0, "pf": 1000.0}

# Timing types and tables of each check; setup, hold and the late delay take
# the largest of parallel arcs and the early delay the smallest, as a timer does.
CHECKS = {
    "setup": ("setup_rising", {"rise": "rise_constraint", "fall": "fall_constraint"}, max),
    "hold": ("hold_rising", {"rise": "rise_constraint", "fall": "fall_constraint"}, max),
    "max": ("rising_edge", {"rise": "cell_rise", "fall": "cell_fall"}, max),
    "min": ("rising_edge", {"rise": "cell_rise", "fall": "cell_fall"}, min),
}


def numbers(text):
    return [float(v) for v in re.split(r"[,\s\\]+", text.strip()) if v]


def templates(text):
    """{name: [(variable, index)]} of a library's table templates"""
    found = {}
    for name, body in liberty_groups(text, "lu_table_template"):
        axes = []
        for number in (1, 2, 3):
            variable = re.search(rf"\bvariable_{number}\s*:\s*(\w+)", body)
            index = re.search(rf"\bindex_{number}\s*\(\s*\"([^\"]*)\"", body)
            if variable:
                axes.append((variable.group(1), numbers(index.group(1)) if index else None))
        found[name] = axes
    return found


def table(timing, kind, library_templates):
    """(axes, values) of a table in a timing group, or None; values are rows of index_1 by index_2"""
    groups = list(liberty_groups(timing, kind))
    if not groups:
        return None
    template, body = groups[0]
    axes = [] if template == "scalar" else list(library_templates.get(template, [None]))
    if None in axes:
        raise ValueError(f"{kind} uses template {template}, which the library lacks")
    for number in range(len(axes)):
        index = re.search(rf"\bindex_{number + 1}\s*\(\s*\"([^\"]*)\"", body)
        if index:
            axes[number] = (axes[number][0], numbers(index.group(1)))
    values = re.search(r"\bvalues\s*\((.*?)\)\s*;", body, re.S)
    if not values:
        raise ValueError(f"{kind}({template}) has no values")
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
    shape = [len(index) for _, index in axes]
    if (len(axes) == 0 and rows != [rows[0][:1]]) or (len(axes) == 1 and (len(rows) != 1 or len(rows[0]) != shape[0])) \
            or (len(axes) == 2 and (len(rows) != shape[0] or any(len(row) != shape[1] for row in rows))) or len(axes) > 2:
        raise ValueError(f"{kind}({template}) has values that do not fit its index")
    return axes, rows


def along(index, values, x):
    """Linear interpolation at x, beyond the ends too, and the error that the
    curvature of the neighbouring points gives it; the segment used"""
    if len(index) == 1:
        return values[0], 0.0, 0
    segment = max(0, min(len(index) - 2, bisect.bisect_right(index, x) - 1))
    x0, x1 = index[segment], index[segment + 1]
    value = values[segment] + (values[segment + 1] - values[segment]) * (x - x0) / (x1 - x0)
    error = 0.0
    for first in (segment - 1, segment):
        if first >= 0 and first + 2 < len(index):
            a, b, c = index[first:first + 3]
            fa, fb, fc = values[first:first + 3]
            curvature = ((fc - fb) / (c - b) - (fb - fa) / (b - a)) / (c - a)
            error = max(error, abs(curvature * (x - x0) * (x - x1)))
    return value, error, segment


def lookup(axes, rows, point):
    """A table's value at point {variable: value}, and its interpolation error"""
    if not axes:
        return rows[0][0], 0.0
    for variable, _ in axes:
        if variable not in point:
            raise ValueError(f"a table on {variable}, which this check does not read")
    if len(axes) == 1:
        value, error, _ = along(axes[0][1], rows[0], point[axes[0][0]])
        return value, error
    across = [along(axes[1][1], row, point[axes[1][0]]) for row in rows]
    value, error, segment = along(axes[0][1], [v for v, _, _ in across], point[axes[0][0]])
    nearby = across[segment:segment + 2]
    return value, error + max(e for _, e, _ in nearby)


def derates(path):
    """Early and late cell-delay derates of a mode's constraints, 1 where none is set"""
    found = {"early": 1.0, "late": 1.0}
    with open(path) as f:
        for line in f:
            words = line.split()
            if words[:1] != ["set_timing_derate"] or "[" in line:
                continue
            if ("-net_delay" in words or "-cell_check" in words) and "-cell_delay" not in words:
                continue
            for side in found:
                if f"-{side}" in words:
                    found[side] = float(words[-1])
    return found


def read_arcs(path, faults, label):
    """Conditions, clocks and arcs of the block's own timing, written by the model's session"""
    conditions, clocks, arcs = {}, {}, []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in ("slew", "load") and len(words) == 2:
                conditions[words[0]] = float(words[1])
            elif words[0] == "clock" and len(words) >= 3:
                clocks[words[1]] = words[2:]
            elif words[0] == "arc" and len(words) == 10 and words[8] in ("rise", "fall") \
                    and words[7] in CHECKS and words[4] in ("budget", "lifted"):
                group, choice, port, bound, clock, via, check, edge, value = words[1:]
                if value != "none":
                    value = float(value)
                arcs.append({"group": group, "choice": choice, "port": port, "bound": bound, "clock": clock,
                             "via": via, "check": check, "edge": edge, "value": value})
            else:
                faults.append(f"arcs {label}: line {number} of {path} is not understood: {line.strip()}")
    for name in ("slew", "load"):
        if name not in conditions:
            faults.append(f"arcs {label}: {path} gives no {name}")
    return conditions, clocks, arcs


def model_arc(model, arc, clocks, point, derate):
    """The model's value of an arc at the reference point, its interpolation error and the clock pin that
    it is related to; None where the model has no such arc"""
    timing_type, kinds, pick = CHECKS[arc["check"]]
    body = model["pins"].get(arc["port"])
    if body is None:
        return None
    related = [arc["via"]] if arc["via"] != "-" else []
    related += [p for p in clocks.get(arc["clock"], []) if p not in related]
    for pin in related:
        found = []
        for _, timing in liberty_groups(body, "timing"):
            if re.search(rf"\brelated_pin\s*:\s*\"?{re.escape(pin)}\"?\s*;", timing) \
                    and re.search(rf"\btiming_type\s*:\s*\"?{timing_type}\"?\s*;", timing):
                found.append(timing)
        if not found:
            continue
        values = []
        for timing in found:
            parsed = table(timing, kinds[arc["edge"]], model["templates"])
            if parsed is None:
                raise ValueError(f"a {timing_type} arc without {kinds[arc['edge']]}")
            value, error = lookup(*parsed, point)
            values.append((value * derate, error * derate))
        value, error = pick(values, key=lambda entry: entry[0])
        return value, error, pin
    return None


def check_arcs(model, arcs_path, sdc_path, groups, faults, label):
    """Setup, hold and clock-to-output of the chosen ports against the block's own timing"""
    conditions, clocks, arcs = read_arcs(arcs_path, faults, label)
    if len(conditions) < 2:
        return
    text = model["text"]
    time_unit = re.search(r"\btime_unit\s*:\s*\"?(\w+)\"?", text)
    cap_unit = re.search(r"\bcapacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
    if not time_unit or time_unit.group(1) not in TIME_UNITS or not cap_unit \
            or cap_unit.group(1).lower() not in CAP_UNITS:
        faults.append(f"arcs {label}: the model's time or capacitance unit is not one this check reads")
        return
    time_scale, cap_scale = TIME_UNITS[time_unit.group(1)], CAP_UNITS[cap_unit.group(1).lower()]
    model["templates"] = templates(text)
    derate = derates(sdc_path)
    slew, load = conditions["slew"], conditions["load"]
    print(f"arcs {label}: input slew {slew:g} ps, output load {load:g} fF, clock-to-output derated "
          f"{derate['early']:g} early and {derate['late']:g} late as the top derates the model's delays")

    worst = 0.0
    compared = {group: 0 for group in groups}
    for arc in arcs:
        name = f"{arc['port']} ({arc['group']} {arc['choice']}{', bound lifted' if arc['bound'] == 'lifted' else ''}) " \
               f"{arc['check']} {arc['edge']}"
        body = model["pins"].get(arc["port"], "")
        pin_cap = re.search(rf"\b{arc['edge']}_capacitance\s*:\s*([\d.eE+-]+)", body) \
            or re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", body)
        point = {"related_pin_transition": slew / time_scale, "constrained_pin_transition": slew / time_scale,
                 "input_net_transition": slew / time_scale,
                 "total_output_net_capacitance": (load / cap_scale) + (float(pin_cap.group(1)) if pin_cap else 0.0)}
        factor = {"max": derate["late"], "min": derate["early"]}.get(arc["check"], 1.0)
        try:
            found = model_arc(model, arc, clocks, point, factor)
        except ValueError as error:
            faults.append(f"arcs {label}: {name}: {error}")
            continue
        if arc["value"] == "none":
            if found:
                faults.append(f"arcs {label}: {name}: the model has an arc that the block's timing lacks")
            else:
                print(f"arc {label} {name}: none in the model or the block's timing")
            continue
        if found is None:
            faults.append(f"arcs {label}: {name}: no arc related to {arc['via']} in the model")
            continue
        value, error, pin = found
        value *= time_scale
        error *= time_scale
        difference = value - arc["value"]
        tolerance = TOLERANCE_PS + error
        worst = max(worst, abs(difference))
        compared[arc["group"]] = compared.get(arc["group"], 0) + 1
        moved = "" if pin == arc["via"] else f", related to {pin} in the model"
        print(f"arc {label} {name} {arc['via']}: model {value:.2f} report {arc['value']:.2f} "
              f"difference {difference:+.2f} tolerance {tolerance:.2f}{moved}")
        if abs(difference) > tolerance:
            faults.append(f"arcs {label}: {name}: the model's {value:.2f} ps differs from the block's "
                          f"{arc['value']:.2f} ps by {difference:+.2f}, more than {tolerance:.2f}")
    for group in groups:
        if not compared.get(group):
            faults.append(f"arcs {label}: no arc of group {group} compared")
    print(f"arcs {label}: {sum(compared.values())} compared, largest difference {worst:.2f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True, help="the RTL file of the top")
    parser.add_argument("--def", dest="def_file", required=True, help="the final layout, for the die's size")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--tech", required=True, help="the kit's technology LEF")
    parser.add_argument("--libraries", nargs="*", default=[], help="LEFs that a top level reads with the abstract")
    parser.add_argument("--session", required=True, help="command of a layout session, which takes a Tcl script")
    parser.add_argument("--groups", nargs="+", required=True, help="port groups whose arcs each model must match")
    parser.add_argument("--mode-groups", nargs="*", default=[], metavar="MODE=GROUP",
                        help="a further group whose arcs the models of one mode must match")
    parser.add_argument("--shapes", required=True, help="block shapes near the pins, from the final layout")
    parser.add_argument("--grades", nargs="*", default=[], metavar="GRADE",
                        help="speed grades whose constraints stand as TOP_GRADE_MODE.sdc and whose timing models "
                             "stand as TOP_GRADE_MODE_CORNER.lib, each model's arcs judged with its grade's "
                             "constraints")
    args = parser.parse_args()

    faults = []
    name = os.path.join(args.views, args.top)
    mode_groups = {}
    for entry in args.mode_groups:
        mode, _, group = entry.partition("=")
        if not group or mode not in args.modes:
            sys.exit(f"FAIL views: --mode-groups {entry} names no group of a checked mode")
        mode_groups.setdefault(mode, []).append(group)
    grades = [f"_{grade}" for grade in args.grades] or [""]
    # (grade, mode, corner) of each timing model
    models = [(g, m, c) for g in grades for m in args.modes for c in args.corners]
    files = [f"{name}.gds", f"{name}.lef", f"{name}.v"] + [f"{name}{g}_{m}_{c}.lib" for g, m, c in models] \
        + [f"{name}_{c}.spef" for c in args.corners] + [f"{name}{g}_{m}.sdc" for g in grades for m in args.modes] \
        + [os.path.join(args.views, "arcs", f"{args.top}{g}_{m}_{c}.txt") for g, m, c in models]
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

    try:
        rules = routing_rules(args.tech)
        spacings = routing_spacings(args.tech)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL views: spacings of {args.tech}: {error}")
    if os.path.isfile(f"{name}.lef"):
        result = check_lef(f"{name}.lef", args.top, ports, die, placed, spacings, faults, args.shapes, rules)
        if result:
            count, layers = result
            print(f"lef: {count} pins, die {die[0]} by {die[1]} um")
            for layer, (pins, shapes, openings, rects, spacing) in layers.items():
                print(f"lef {layer}: {pins} pins, {shapes} pin shapes, {openings} openings of {spacing / SCALE} um, "
                      f"{rects} obstruction rectangles")
            read_at_top(args.session, args.tech, args.libraries, f"{name}.lef", args.top, die[0], die[1],
                             spacings, layers, faults)

    for grade, mode, corner in models:
        path = f"{name}{grade}_{mode}_{corner}.lib"
        if not os.path.isfile(path):
            continue
        label = f"{grade[1:]} {mode} {corner}".strip()
        model = check_liberty(path, args.top, ports, faults, label)
        if not model:
            continue
        print(f"liberty {label}: {model['count']} pins, {model['clocked']} with an arc related to clk_core")
        arcs = os.path.join(args.views, "arcs", f"{args.top}{grade}_{mode}_{corner}.txt")
        sdc = f"{name}{grade}_{mode}.sdc"
        if os.path.isfile(arcs) and os.path.isfile(sdc):
            check_arcs(model, arcs, sdc, args.groups + mode_groups.get(mode, []), faults, label)
    # How far the grades' models of a mode and corner differ, which the arcs do not depend on the
    # clk_core period for; each model is judged on its own above, so this is reported only
    number = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")
    for mode in args.modes:
        for corner in args.corners:
            texts = {}
            for grade in grades:
                path = f"{name}{grade}_{mode}_{corner}.lib"
                if os.path.isfile(path):
                    with open(path) as f:
                        texts[grade] = re.sub(r"^(\s*library\s*\().*?\)", r"\1)", f.read(), count=1, flags=re.M)
            if len(texts) < 2:
                continue
            first, *others = texts.values()
            shapes = {number.sub("#", text) for text in texts.values()}
            if len(shapes) > 1:
                print(f"liberty {mode} {corner}: the models of {', '.join(g[1:] for g in texts)} differ in form")
                continue
            largest = max((abs(float(a) - float(b)) for other in others
                           for a, b in zip(number.findall(first), number.findall(other))), default=0.0)
            print(f"liberty {mode} {corner}: the models of {', '.join(g[1:] for g in texts)} hold the same "
                  f"tables, values within {largest:.5f}")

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
