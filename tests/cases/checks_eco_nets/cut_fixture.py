"""Cuts the net check's fixture from a routed DEF: its vias, the cells that a change list names with
their neighbours in the same group or bit, and the nets that it names, with any extra nets asked for."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from change_list import read_changes

HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--nets", nargs="*", default=[], help="extra nets to keep")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changes = read_changes(args.changes)
    nets = {change.from_net for change in changes} | {change.to_net for change in changes} | set(args.nets)
    cells = {change.instance for change in changes}
    prefixes = tuple(name.rsplit(".", 1)[0] + "." for name in cells if "." in name)

    kept = {"COMPONENTS": [], "NETS": [], "VIAS": []}
    header = []
    section = None
    statement = []
    with open(args.def_file) as f:
        for line in f:
            words = line.split()
            if section is None:
                if words and words[0] in HEADER:
                    header.append(line.rstrip())
                elif words and words[0] in kept:
                    section = words[0]
                continue
            if not statement and words[:2] == ["END", section]:
                section = None
                continue
            statement.append(line.rstrip())
            if not line.rstrip().endswith(";"):
                continue
            name = statement[0].split()[1].replace("\\", "")
            if section == "VIAS" or (section == "NETS" and name in nets) or \
                    (section == "COMPONENTS" and (name in cells or name.startswith(prefixes))):
                kept[section].append(statement)
            statement = []

    lines = [f"# Cut from {os.path.basename(args.def_file)} by tests/cases/checks_eco_nets/cut_fixture.py for the "
             f"nets of {os.path.basename(args.changes)} and {' '.join(args.nets) or 'no other net'}"]
    lines += header + [""]
    for name in ("VIAS", "COMPONENTS", "NETS"):
        lines.append(f"{name} {len(kept[name])} ;")
        lines += [text for statement in kept[name] for text in statement]
        lines += [f"END {name}", ""]
    lines.append("END DESIGN")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
