"""Draws the global route's congestion markers over the die and its macros as a PNG."""

import argparse
import re
import struct
import zlib

BACKGROUND = (24, 24, 24)
CORE = (60, 60, 60)
MACRO = (110, 140, 170)
LEVELS = [(230, 210, 40), (240, 140, 30), (220, 40, 40)]


def read_def(path):
    units = 1000.0
    die = None
    macros = []
    placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    in_components = False
    with open(path) as f:
        for line in f:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = placement.match(line)
                if match and match.group(2) == "fakeram_256x128":
                    x = int(match.group(3)) / units
                    y = int(match.group(4)) / units
                    orientation = match.group(5)
                    width, height = (84.0, 16.72) if orientation in ("E", "W", "FE", "FW") else (16.72, 84.0)
                    macros.append((x, y, x + width, y + height))
    if die is None:
        raise SystemExit(f"{path}: no DIEAREA")
    return die, macros


def read_markers(path):
    markers = []
    congestion = 0
    with open(path) as f:
        for line in f:
            if "congestion:" in line:
                congestion = int(line.split("congestion:")[1].split()[0])
            elif line.strip().startswith("bbox"):
                numbers = [float(n) for n in re.findall(r"-?\d+\.?\d*", line)]
                markers.append((congestion, numbers[:4]))
    return markers


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    chunks = [
        (b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
        (b"IDAT", zlib.compress(rows, 9)),
        (b"IEND", b""),
    ]
    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            f.write(struct.pack(">I", len(data)) + kind + data)
            f.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--markers", required=True, help="congestion report of the global route")
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    args = parser.parse_args()

    die, macros = read_def(args.def_file)
    markers = read_markers(args.markers)
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour):
        x0 = max(0, int((box[0] - die[0]) * args.scale))
        x1 = min(width, max(x0 + 1, int((box[2] - die[0]) * args.scale)))
        # Rows run from the top of the picture, the die from the bottom
        y0 = max(0, int((die[3] - box[3]) * args.scale))
        y1 = min(height, max(y0 + 1, int((die[3] - box[1]) * args.scale)))
        for y in range(y0, y1):
            start = (y * width + x0) * 3
            pixels[start:start + (x1 - x0) * 3] = bytes(colour) * (x1 - x0)

    fill(die, CORE)
    for box in macros:
        fill(box, MACRO)
    for congestion, box in markers:
        fill(box, LEVELS[min(congestion, len(LEVELS)) - 1])

    write_png(args.png, width, height, pixels)
    print(f"{len(markers)} congestion markers, {len(macros)} macros, {width} x {height} pixels")


if __name__ == "__main__":
    main()
