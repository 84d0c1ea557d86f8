"""Opens an abstract LEF's obstructions around its pins, by each layer's spacing."""

import argparse
import math
import re
import sys

# Database units a micron
SCALE = 1000


# Technology LEF
def tokens(text):
    """Words of a LEF file, quoted strings as one word each, comments dropped."""
    found = []
    for match in re.finditer(r'"[^"]*"|#[^\n]*|[^\s"#]+', text):
        word = match.group(0)
        if not word.startswith("#"):
            found.append(word)
    return found


def statements(words):
    """Words split into statements at each ';'."""
    current = []
    for word in words:
        if word == ";":
            yield current
            current = []
        elif word.endswith(";") and not word.startswith('"'):
            current.append(word[:-1])
            yield current
            current = []
        else:
            current.append(word)
    if current:
        yield current


def number(word):
    try:
        return float(word)
    except ValueError:
        return None


def table_spacings(words):
    """Spacing entries of a SPACINGTABLE PARALLELRUNLENGTH or TWOWIDTHS statement."""
    if len(words) < 2 or words[1] not in ("PARALLELRUNLENGTH", "TWOWIDTHS"):
        raise ValueError(f"spacing table {' '.join(words[:3])} is of a kind this script does not read")
    found = []
    skip = 0
    in_row = False
    for word in words[2:]:
        value = number(word)
        if value is None:
            # The number after WIDTH or PRL is a width or a length, not a spacing
            in_row = word == "WIDTH"
            skip = 1 if word in ("WIDTH", "PRL") else 0
            continue
        if skip:
            skip -= 1
        elif in_row:
            found.append(value)
    if not found:
        raise ValueError(f"spacing table without entries: {' '.join(words[:6])}")
    return found


def routing_spacings(path):
    """{routing layer: spacing in database units} from a technology LEF.

    The spacing is the largest of the layer's SPACING rules and spacing-table
    entries. An abstract's obstruction is wider than every row of the table and
    runs along the whole pin, so the table's largest entry is the one that
    applies between the obstruction and a wire on the pin. End-of-line and
    corner rules in LEF58 properties are not read.
    """
    with open(path) as f:
        words = tokens(f.read())
    spacings = {}
    blocks = {"PROPERTYDEFINITIONS", "UNITS"}
    named = {"VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "ARRAY"}
    index = 0
    while index < len(words):
        word = words[index]
        if word == "LAYER":
            name = words[index + 1]
            end = index + 2
            while end + 1 < len(words) and not (words[end] == "END" and words[end + 1] == name):
                end += 1
            kind, values = None, []
            for statement in statements(words[index + 2:end]):
                if statement[:1] == ["TYPE"]:
                    kind = statement[1]
                elif statement[:1] == ["SPACING"]:
                    value = number(statement[1]) if len(statement) > 1 else None
                    if value is None:
                        raise ValueError(f"layer {name}: SPACING without a value")
                    values.append(value)
                elif statement[:1] == ["SPACINGTABLE"]:
                    values.extend(table_spacings(statement))
            if kind == "ROUTING":
                if not values:
                    raise ValueError(f"routing layer {name} has no SPACING or spacing table")
                spacings[name] = math.ceil(round(max(values) * SCALE, 6))
            index = end + 2
        elif word in blocks:
            while index + 1 < len(words) and not (words[index] == "END" and words[index + 1] == word):
                index += 1
            index += 2
        elif word in named:
            name = words[index + 1]
            while index + 1 < len(words) and not (words[index] == "END" and words[index + 1] == name):
                index += 1
            index += 2
        elif word == "END":
            index += 2
        else:
            while index < len(words) and not words[index].endswith(";"):
                index += 1
            index += 1
    if not spacings:
        raise ValueError(f"no routing layers in {path}")
    return spacings


# Abstract LEF
def microns(text):
    value = float(text) * SCALE
    if abs(value - round(value)) > 1e-6:
        raise ValueError(f"coordinate {text} is off the {1 / SCALE} um grid")
    return round(value)


def rect(words):
    """A RECT statement's corners in database units, lower left first."""
    if len(words) != 5 or words[0] != "RECT":
        raise ValueError(f"cannot read '{' '.join(words)}'")
    x0, y0, x1, y1 = (microns(w) for w in words[1:])
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def statement_words(line):
    words = line.split("#", 1)[0].split()
    if words and words[-1] == ";":
        words = words[:-1]
    elif words and words[-1].endswith(";"):
        words[-1] = words[-1][:-1]
    return words


def read_macro(text, top):
    """Pins {name: [(layer, rect)]}, the OBS block's span in text and its layers [(line, layer, [rects])]."""
    macro = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"no MACRO {top}")
    body_start = macro.start(1)
    body = macro.group(1)

    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        shapes = []
        layer = None
        for port in re.finditer(r"^\s*PORT\s*$(.*?)^\s*END\s*$", match.group(2), re.S | re.M):
            for line in port.group(1).splitlines():
                words = statement_words(line)
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer:
                    shapes.append((layer, rect(words)))
                elif words[0] != "CLASS":
                    raise ValueError(f"pin {match.group(1)}: cannot read '{line.strip()}'")
        pins[match.group(1)] = shapes

    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if not obstruction:
        raise ValueError(f"MACRO {top} has no OBS")
    layers = []
    for line in obstruction.group(1).splitlines():
        words = statement_words(line)
        if not words:
            continue
        if words[0] == "LAYER":
            layers.append((line.rstrip(), words[1], []))
        elif words[0] == "RECT" and layers:
            layers[-1][2].append(rect(words))
        else:
            raise ValueError(f"OBS: cannot read '{line.strip()}'")
    span = (body_start + obstruction.start(1), body_start + obstruction.end(1))
    return pins, span, layers


# Geometry
def grow(box, margin):
    x0, y0, x1, y1 = box
    return x0 - margin, y0 - margin, x1 + margin, y1 + margin


def intervals_minus(spans, holes):
    """Sorted disjoint intervals of the union of spans less the union of holes."""
    def union(items):
        merged = []
        for start, end in sorted(items):
            if merged and start <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], end)
            else:
                merged.append([start, end])
        return merged

    result = []
    cuts = union(holes)
    for start, end in union(spans):
        for cut_start, cut_end in cuts:
            if cut_end <= start or cut_start >= end:
                continue
            if cut_start > start:
                result.append((start, cut_start))
            start = max(start, cut_end)
            if start >= end:
                break
        if start < end:
            result.append((start, end))
    return result


def slabs(cover, holes):
    """Rectangles of the union of cover less the union of holes, cut into horizontal slabs.

    Rectangles of equal x span in adjacent slabs are joined into one.
    """
    edges = sorted({y for x0, y0, x1, y1 in cover + holes for y in (y0, y1)})
    result = []
    running = {}
    for bottom, top in zip(edges, edges[1:]):
        spans = [(x0, x1) for x0, y0, x1, y1 in cover if y0 <= bottom and y1 >= top]
        cuts = [(x0, x1) for x0, y0, x1, y1 in holes if y0 <= bottom and y1 >= top]
        current = {}
        for span in intervals_minus(spans, cuts):
            current[span] = running.pop(span, bottom)
        for (x0, x1), start in running.items():
            result.append((x0, start, x1, bottom))
        running = current
    for (x0, x1), start in running.items():
        result.append((x0, start, x1, edges[-1]))
    return sorted(result, key=lambda r: (r[1], r[0]))


def subtract(cover, holes):
    """cover less holes, in horizontal or vertical slabs, whichever gives fewer rectangles."""
    across = slabs(cover, holes)
    flip = lambda boxes: [(y0, x0, y1, x1) for x0, y0, x1, y1 in boxes]
    upright = flip(slabs(flip(cover), flip(holes)))
    upright.sort(key=lambda r: (r[1], r[0]))
    return upright if len(upright) < len(across) else across


def openings(boxes):
    """Groups of boxes that overlap, as a count."""
    parent = list(range(len(boxes)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i, a in enumerate(boxes):
        for j in range(i + 1, len(boxes)):
            b = boxes[j]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                parent[root(i)] = root(j)
    return len({root(i) for i in range(len(boxes))})


def text_of(value):
    return f"{value / SCALE:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the abstract, rewritten in place unless --out is given")
    parser.add_argument("--tech", required=True, help="the kit's technology LEF")
    parser.add_argument("--top", default="venosa_hdr")
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        spacings = routing_spacings(args.tech)
        with open(args.lef) as f:
            text = f.read()
        pins, span, layers = read_macro(text, args.top)
    except (OSError, ValueError) as error:
        sys.exit(f"lef openings: {error}")

    shapes = {}
    for name, found in pins.items():
        for layer, box in found:
            shapes.setdefault(layer, []).append(box)

    lines = []
    for line, layer, boxes in layers:
        lines.append(line)
        if layer in shapes:
            if layer not in spacings:
                sys.exit(f"lef openings: pins on {layer}, which has no spacing in {args.tech}")
            # Each opening is the pin grown by exactly the spacing. Top-level metal
            # anywhere in it but over the pin would be too close to the obstruction
            # around it, so block wires left open beside a pin keep the spacing
            # that they have to the pin.
            holes = [grow(box, spacings[layer]) for box in shapes[layer]]
            boxes = subtract(boxes, holes)
            print(f"lef openings: {layer} spacing {text_of(spacings[layer])} um, {len(shapes[layer])} pin shapes, "
                  f"{openings(holes)} openings, {len(boxes)} obstruction rectangles")
        for x0, y0, x1, y1 in boxes:
            lines.append(f"     RECT  {text_of(x0)} {text_of(y0)} {text_of(x1)} {text_of(y1)} ;")

    text = text[:span[0]] + "\n" + "\n".join(lines) + "\n" + text[span[1]:]
    with open(args.out or args.lef, "w") as f:
        f.write(text)


if __name__ == "__main__":
    main()
