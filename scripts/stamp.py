"""Writes a stamp of the inputs' checksums, and touches it only when they change."""

import argparse
import hashlib
import os
import sys


def digest(path):
    h = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            h.update(block)
    return h.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--setting", action="append", default=[], help="a name=value that the stage depends on")
    args = parser.parse_args()

    lines = [f"setting {s}" for s in args.setting]
    for path in sorted(set(args.inputs)):
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} is missing")
        lines.append(f"{digest(path)}  {path}")
    text = "\n".join(lines) + "\n"

    if os.path.exists(args.stamp):
        with open(args.stamp) as f:
            if f.read() == text:
                return
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp + ".new", "w") as f:
        f.write(text)
    os.replace(args.stamp + ".new", args.stamp)


if __name__ == "__main__":
    main()
