"""Fails on endpoints that no mode constrains, from one list of unconstrained endpoints per mode."""

import sys


def main():
    lists = []
    for path in sys.argv[1:]:
        with open(path) as f:
            lists.append({line.strip() for line in f if line.strip()})
    if not lists:
        sys.exit("unconstrained: no mode was checked")
    everywhere = set.intersection(*lists)
    for endpoint in sorted(everywhere)[:20]:
        print(f"unconstrained in every mode: {endpoint}")
    if everywhere:
        sys.exit(f"unconstrained: {len(everywhere)} endpoints that no mode times")
    print(f"unconstrained: every endpoint is timed in some mode ({len(sys.argv) - 1} modes)")


if __name__ == "__main__":
    main()
