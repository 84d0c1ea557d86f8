"""Fails on layout-log messages that the flow treats as errors."""

import re
import sys

# A constraint or query that names nothing, and objects that are not found
PATTERNS = [
    re.compile(r"\[(WARNING|ERROR) STA-\d+\].*\bnot found\b"),
    re.compile(r"\[(WARNING|ERROR) STA-\d+\].*\bmatch(es)? nothing\b", re.I),
    re.compile(r"\bno (port|pin|cell|net|clock)s? match", re.I),
    re.compile(r"\[WARNING STA-\d+\].* is dropped\b"),
]


def main():
    found = []
    for path in sys.argv[1:]:
        with open(path, errors="replace") as f:
            for number, line in enumerate(f, 1):
                if any(p.search(line) for p in PATTERNS):
                    found.append(f"{path}:{number}: {line.rstrip()}")
    for line in found[:40]:
        print(line)
    if found:
        sys.exit(f"log check: {len(found)} messages of constraints or objects that match nothing")


if __name__ == "__main__":
    main()
