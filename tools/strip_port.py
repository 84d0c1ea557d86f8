"""Copies a flat netlist with one output port made an inner wire, for eqcheck against a reference without it."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as f:
        text = f.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"strip_port: no module header in {args.source}")
    ports = [p.strip() for p in header.group(1).split(",")]
    if args.port not in ports:
        sys.exit(f"strip_port: {args.port} is not a port of {args.source}")
    kept = ", ".join(p for p in ports if p != args.port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s+\[\d+:\d+\])?\s+" + re.escape(args.port) + r"\s*;",
                          lambda m: f"wire{m.group(1) or ''} {args.port};", text, count=1)
    if count != 1:
        sys.exit(f"strip_port: no output declaration of {args.port}")
    with open(args.target, "w") as f:
        f.write(text)


if __name__ == "__main__":
    main()
