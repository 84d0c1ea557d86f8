"""Splices the routed wiring of a metal fix's changed nets into the patched DEF."""

import argparse
import re
import sys


def net_blocks(text):
    """Each net of the NETS section: name, its text, and its pins."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    blocks = {}
    for match in re.finditer(r"^    - (\S+) (.*?);\s*$", text[start:end], re.M | re.S):
        body = match.group(2)
        connections = body.split("+")[0]
        pins = sorted(re.findall(r"\( (\S+) (\S+) \)", connections))
        blocks[match.group(1)] = (match.group(0), pins, start + match.start(), start + match.end())
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_in", required=True, help="the patched DEF, every other net as it was")
    parser.add_argument("--routed", required=True, help="the routing session's DEF")
    parser.add_argument("--nets", required=True, help="the apply stage's list of rerouted nets")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    names = []
    with open(args.nets) as f:
        for line in f:
            action, name = line.rstrip("\n").split("\t")
            if action == "reroute":
                names.append(name)
    if not names:
        sys.exit("merge: no rerouted net listed")

    with open(args.def_in) as f:
        patched = f.read()
    with open(args.routed) as f:
        routed = f.read()
    before = net_blocks(patched)
    after = net_blocks(routed)

    # Every listed net is routed, on the same pins, and no other net has regular wiring
    # there. The held nets appear in its NETS section too, with their pins alone.
    report = []
    extra = sorted(n for n in set(after) - set(names) if "ROUTED" in after[n][0])
    if extra:
        sys.exit(f"merge: the routing session routed nets that are not listed: {extra[:5]}")
    pieces = []
    for name in names:
        if name not in before or name not in after:
            sys.exit(f"merge: net {name} is missing from {'the patched DEF' if name not in before else 'the routing'}")
        text, pins, begin, end = before[name]
        new_text, new_pins, _, _ = after[name]
        if pins != new_pins:
            sys.exit(f"merge: net {name} has other pins after routing")
        if len(pins) > 1 and "ROUTED" not in new_text:
            sys.exit(f"merge: net {name} has {len(pins)} pins and no wiring")
        layers = sorted(set(re.findall(r"(?:ROUTED|NEW) (\w+)", new_text)))
        vias = sorted(set(re.findall(r"\) (VIA\w+)", new_text)))
        report.append(f"{name}: {len(pins)} pins, layers {' '.join(layers) or 'none'}, vias {' '.join(vias) or 'none'}")
        pieces.append((begin, end, new_text))

    # Splice from the end so that earlier offsets hold
    for begin, end, new_text in sorted(pieces, reverse=True):
        patched = patched[:begin] + new_text + patched[end:]

    with open(args.out, "w") as f:
        f.write(patched)
    with open(args.report, "w") as f:
        f.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
