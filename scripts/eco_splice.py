"""Moves the tie end of a metal fix's revision net from the old tie's pin to the new one's."""

import argparse
import re
import sys


def read_changes(path):
    lines = []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5:
                sys.exit(f"splice: {path}:{number}: cannot read '{line.rstrip()}'")
            lines.append(fields)
    return lines


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_pins(lef_paths, masters):
    """M1 rectangles of each pin of the named masters, in microns, and their sizes."""
    pins = {}
    sizes = {}
    for path in lef_paths:
        with open(path) as f:
            text = f.read()
        for master in masters:
            match = re.search(rf"^MACRO {master}\s*$(.*?)^END {master}\s*$", text, re.M | re.S)
            if not match:
                continue
            body = match.group(1)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sizes[master] = (float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
                rects = []
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer == "M1":
                        rects.append(tuple(float(w) for w in words[1:5]))
                pins[(master, pin.group(1))] = rects
    return pins, sizes


def place(rect, origin, orient, size, units):
    """A master's rectangle in the layout's units, for the orientations rows use."""
    x1, y1, x2, y2 = rect
    width, height = size
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    else:
        sys.exit(f"splice: orientation {orient} is not handled")
    ox, oy = origin
    return (ox + round(box[0] * units), oy + round(box[1] * units),
            ox + round(box[2] * units), oy + round(box[3] * units))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_in", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    revision = [f for f in read_changes(args.changes) if f[0] == "revision"]
    if not revision:
        sys.exit("splice: the change list has no revision line")

    # The net that keeps its wiring gains one pin and loses another.
    gains = {}
    losses = {}
    for kind, instance, pin, old, new, *_ in revision:
        gains.setdefault(escape(new), []).append((escape(instance), pin))
        losses.setdefault(escape(old), []).append((escape(instance), pin))
    nets = [n for n in gains if n in losses]
    if not nets:
        sys.exit("splice: no revision net both gains and loses a pin")

    with open(args.def_in) as f:
        text = f.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    instances = {}
    for instance, _ in sum(gains.values(), []) + sum(losses.values(), []):
        match = re.search(rf"^\s*- {re.escape(instance)} (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;",
                          text, re.M)
        if not match:
            sys.exit(f"splice: {instance} is not placed in {args.def_in}")
        instances[instance] = (match.group(1), (int(match.group(2)), int(match.group(3))), match.group(4))
    pins, sizes = read_pins(args.lef, {master for master, _, _ in instances.values()})

    def pin_boxes(instance, pin):
        master, origin, orient = instances[instance]
        rects = pins.get((master, pin))
        if not rects:
            sys.exit(f"splice: {master} has no M1 shape on pin {pin}")
        return [place(r, origin, orient, sizes[master], units) for r in rects]

    report = []
    for net in nets:
        match = re.search(rf"^    - {re.escape(net)} .*?;\s*$", text, re.M | re.S)
        if not match:
            sys.exit(f"splice: net {net} is not in {args.def_in}")
        block = match.group(0)
        if "ROUTED" not in block:
            report.append(f"{net}: no wiring, only its pins change")
            continue
        (old_instance, old_pin), = [p for p in losses[net]]
        (new_instance, new_pin), = [p for p in gains[net]]

        # The first-metal via on the old pin
        vias = [(int(x), int(y)) for x, y in re.findall(r"NEW M1 \( (-?\d+) (-?\d+) \) VIA12", block)]
        old_boxes = pin_boxes(old_instance, old_pin)
        landing = [v for v in vias if any(b[0] <= v[0] <= b[2] and b[1] <= v[1] <= b[3] for b in old_boxes)]
        if len(landing) != 1:
            sys.exit(f"splice: {net} has {len(landing)} vias on {old_instance}/{old_pin}, not one")
        x_old, y_old = landing[0]

        # The new pin's upright strip on the same second-metal track
        new_boxes = [b for b in pin_boxes(new_instance, new_pin) if b[1] <= y_old <= b[3] and b[3] - b[1] > b[2] - b[0]]
        if len(new_boxes) != 1:
            sys.exit(f"splice: {new_instance}/{new_pin} has no upright M1 strip on track y {y_old}")
        x_new = (new_boxes[0][0] + new_boxes[0][2]) // 2

        # The second-metal segment that ends on the old via is cut back to the new one
        pattern = re.compile(rf"NEW M2 \( (-?\d+) {y_old} \) \( (-?\d+) \* \)")
        segments = [s for s in pattern.finditer(block) if x_old in (int(s.group(1)), int(s.group(2)))]
        if len(segments) != 1:
            sys.exit(f"splice: {net} has {len(segments)} M2 segments ending on the old via, not one")
        segment = segments[0]
        ends = sorted((int(segment.group(1)), int(segment.group(2))))
        if not ends[0] < x_new < ends[1]:
            sys.exit(f"splice: the new pin at x {x_new} is not under the M2 segment {ends} of {net}")
        far = ends[1] if x_old == ends[0] else ends[0]
        new_segment = f"NEW M2 ( {min(far, x_new)} {y_old} ) ( {max(far, x_new)} * )"
        old_via = f"NEW M1 ( {x_old} {y_old} ) VIA12"
        new_via = f"NEW M1 ( {x_new} {y_old} ) VIA12"
        spliced = block.replace(segment.group(0), new_segment).replace(old_via, new_via)
        text = text.replace(block, spliced)
        report.append(f"{net}: via {x_old},{y_old} on {old_instance}/{old_pin} moved to {x_new},{y_old} "
                      f"on {new_instance}/{new_pin}; M2 {ends[0]}..{ends[1]} now {min(far, x_new)}..{max(far, x_new)}")

    with open(args.out, "w") as f:
        f.write(text)
    with open(args.report, "w") as f:
        f.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
