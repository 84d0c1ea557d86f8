"""Picks, for each new flip-flop of the ECO, a neighbour on a clk_core chain whose clock comes from the same
source, and writes the insertion plan and the ECO's own stitch report."""

import argparse
import re
import sys
from collections import defaultdict

from netlist import Def, lef_macros
from scan_stitch import SYNC_FIRST, Connectivity

CHAIN = re.compile(r"^\s*(\d+)\s+(\w+)\s+\{(.*)\}\s*$")
NEW_REGISTER = re.compile(r"^\s*\{([^}]*)\}\s+(\S+)\s+\{([^}]*)\}")
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)")


def read_chains(path):
    """Chain index: (domain, flip-flops from scan_in), as the release's leaf stitch ordered them."""
    chains = {}
    with open(path) as f:
        for line in f:
            match = CHAIN.match(line)
            if match:
                chains[int(match.group(1))] = (match.group(2), re.findall(r"\{([^}]*)\}", match.group(3)))
    return chains


def read_new_registers(path):
    """Name and clock source of each new register, from the cone plan."""
    registers = {}
    inside = False
    with open(path) as f:
        for line in f:
            if line.startswith("set eco_new_registers"):
                inside = True
            elif inside and line.startswith("}"):
                break
            elif inside:
                match = NEW_REGISTER.match(line)
                if match:
                    registers[match.group(1)] = match.group(3)
    return registers


def clock_source(design, masters, connectivity, inst):
    """The clock gate or port that drives a flip-flop's clock, through the tree's buffers and inverters."""
    net = connectivity.net_of.get((inst, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        driver = connectivity.driver(net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        master = design.components[driver[0]]["master"]
        if master.startswith("ICG"):
            return driver[0]
        if not PASSING.match(master):
            return None
        net = connectivity.net_of.get((driver[0], "A"))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", required=True, help="chain order of the release's leaf stitch (Tcl)")
    parser.add_argument("--plan", required=True, help="the ECO's cone plan, for the new registers")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--domain-chains", type=int, default=15, help="chains 0 to N-1 are clk_core's")
    args = parser.parse_args()

    design = Def(args.def_file)
    masters = lef_macros(args.lef)
    connectivity = Connectivity(design, masters)
    chains = read_chains(args.chains)
    new_registers = read_new_registers(args.plan)
    if not new_registers:
        sys.exit("scan: the cone plan names no new register")

    # Candidate neighbours: every clk_core chain flip-flop but the last of its
    # chain and the synchronisers' first stages
    position_in_chain = {}
    for index, (domain, flops) in chains.items():
        for k, name in enumerate(flops):
            position_in_chain[name] = (index, k, len(flops))
    candidates = defaultdict(list)
    for name, (index, k, length) in position_in_chain.items():
        if index >= args.domain_chains or chains[index][0] != "clk_core" or k == length - 1 or SYNC_FIRST.search(name):
            continue
        component = design.components.get(name)
        if component is None or component["x"] is None:
            sys.exit(f"scan: chain flip-flop {name} is not placed in {args.def_file}")
        source = clock_source(design, masters, connectivity, name)
        candidates[source].append((design.um(component["x"]), design.um(component["y"]), name))

    # Nearest neighbour on the same clock source; a second new flop after the
    # same neighbour follows the first.
    last_after = {}
    plan = []
    added = defaultdict(int)
    for name in sorted(new_registers):
        source = new_registers[name]
        component = design.components.get(name)
        if component is None or component["x"] is None:
            sys.exit(f"scan: new flip-flop {name} is not placed")
        if not candidates.get(source):
            sys.exit(f"scan: no clk_core chain flip-flop has the clock source {source} of {name}")
        x, y = design.um(component["x"]), design.um(component["y"])
        _, _, neighbour = min(candidates[source], key=lambda c: (abs(c[0] - x) + abs(c[1] - y), c[2]))
        index = position_in_chain[neighbour][0]
        after = last_after.get(neighbour, neighbour)
        last_after[neighbour] = name
        leaf = connectivity.net_of.get((neighbour, "CLK"))
        plan.append((name, after, neighbour, index, leaf, source))
        added[index] += 1

    with open(args.tcl, "w") as f:
        f.write("# Generated by scripts/eco_scan.py: new flip-flop, the chain flip-flop it follows, "
                "the neighbour whose leaf clock it takes, chain\n")
        f.write("set eco_scan_plan {\n")
        for name, after, neighbour, index, _, _ in plan:
            f.write(f"    {{{name}}} {{{after}}} {{{neighbour}}} {index}\n")
        f.write("}\n")

    with open(args.report, "w") as f:
        f.write("chain domain flops first last\n")
        for index in sorted(chains):
            domain, flops = chains[index]
            f.write(f"{index} {domain} {len(flops) + added[index]} {flops[0]} {flops[-1]}\n")
    for name, after, neighbour, index, leaf, source in plan:
        print(f"scan: {name} into chain {index} after {after}, leaf clock {leaf} of {neighbour} ({source})")
    print(f"scan: {len(plan)} new flip-flops on {sum(1 for n in added.values() if n)} chains, none on chain {args.domain_chains}")


if __name__ == "__main__":
    main()
