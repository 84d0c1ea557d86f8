"""Orders the scan flip-flops of a placed DEF into chains by location, one clock domain to a chain, and
with --leaf by the clock tree's leaf clusters."""

import argparse
import re
import sys
from collections import defaultdict

from netlist import Def, lef_macros, read_settings

SCAN_MASTER = re.compile(r"^SDFH")
# First stages of the synchronisers: `stage1` of sync_2ff and `stages[0]` of
# reset_sync. A chain that ends there would put scan_out behind a crossing.
SYNC_FIRST = re.compile(r"\.(stage1(\[\d+\])?|stages\[0\])(\$|$)")
# Spare flip-flops are dont_touch, so placement cannot put the port buffer
# behind one that ends a chain.
SPARE_FLOP = re.compile(r"^g_spare_\w+\[\d+\]\.u_spare\.u_flop_\d+$")
BAND_UM = 5.4


class Connectivity:
    """Which net each pin is on, and who drives each net."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, connections in design.nets.items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net

    def driver(self, net):
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                port = self.design.pins.get(pin)
                if port and port["direction"] == "INPUT":
                    return ("PIN", pin)
                continue
            master = self.design.components[inst]["master"]
            if self.masters[master]["pins"].get(pin) == "OUTPUT":
                return (inst, pin)
        return None

    def clock_source(self, inst, pin="CLK", depth=0):
        """The input port whose clock reaches this pin, through buffers, inverters and clock gates."""
        net = self.net_of.get((inst, pin))
        if net is None or depth > 64:
            return None
        driver = self.driver(net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        source = driver[0]
        pins = self.masters[self.design.components[source]["master"]]["pins"]
        for candidate in ("CLK", "A"):
            if pins.get(candidate) == "INPUT":
                return self.clock_source(source, candidate, depth + 1)
        return None


def serpentine(flops, upward):
    """Bands of BAND_UM, alternately west to east and back, rising or falling."""
    bands = defaultdict(list)
    for flop in flops:
        bands[int(flop["y"] // BAND_UM)].append(flop)
    order = []
    for i, band in enumerate(sorted(bands, reverse=not upward)):
        order += sorted(bands[band], key=lambda f: f["x"], reverse=bool(i % 2))
    return order


def chain_order(flops):
    """Up the west half of the strip and down the east half, so that both ends lie near the south edge."""
    by_x = sorted(flops, key=lambda f: (f["x"], f["y"]))
    half = len(by_x) // 2
    return serpentine(by_x[:half], True) + serpentine(by_x[half:], False)


def clusters_of(flops):
    """Flip-flops by leaf clock net, with each cluster's centre."""
    members = defaultdict(list)
    for flop in flops:
        members[flop["leaf"]].append(flop)
    centres = {leaf: (sum(f["x"] for f in group) / len(group), sum(f["y"] for f in group) / len(group))
               for leaf, group in members.items()}
    return members, centres


def leaf_chain_order(flops):
    """As chain_order, but a leaf cluster at a time: up the west half of the strip and down the east half,
    each cluster strung in bands in the direction of travel."""
    members, centres = clusters_of(flops)
    by_x = sorted(members, key=lambda leaf: centres[leaf])
    west, count = [], 0
    for leaf in by_x:
        if count >= len(flops) // 2:
            break
        west.append(leaf)
        count += len(members[leaf])
    east = by_x[len(west):]
    order = []
    for leaf in sorted(west, key=lambda leaf: centres[leaf][1]):
        order += serpentine(members[leaf], True)
    for leaf in sorted(east, key=lambda leaf: -centres[leaf][1]):
        order += serpentine(members[leaf], False)
    return order


def same_leaf_pairs(order):
    return sum(a["leaf"] == b["leaf"] for a, b in zip(order, order[1:]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--leaf", action="store_true", help="the DEF has its clock tree: keep each leaf cluster together")
    args = parser.parse_args()

    chains = int(read_settings(args.settings)["scan_chains"])
    design = Def(args.def_file)
    masters = lef_macros(args.lef)
    connectivity = Connectivity(design, masters)

    # Flip-flops by clock domain
    domains = defaultdict(list)
    for name, component in design.components.items():
        if not SCAN_MASTER.match(component["master"]):
            continue
        if component["x"] is None:
            sys.exit(f"scan: {name} is not placed")
        source = connectivity.clock_source(name)
        if source is None:
            sys.exit(f"scan: no clock port reaches {name}")
        domains[source].append({"name": name, "x": design.um(component["x"]), "y": design.um(component["y"]),
                                "leaf": connectivity.net_of.get((name, "CLK"))})
    if set(domains) != {"clk_core", "clk_reg"}:
        sys.exit(f"scan: expected the domains clk_core and clk_reg, found {sorted(domains)}")

    # Chains
    # clk_reg has the last chain, whose ports stand by the register port; the
    # clk_core flip-flops are cut into strips by x, each strip to the chain
    # whose scan_in lies below it.
    def port_x(index):
        pin = design.pins.get(f"scan_in[{index}]")
        if pin is None or pin["x"] is None:
            sys.exit(f"scan: port scan_in[{index}] is not placed")
        return pin["x"]

    # With the tree built, the strips are cut along the leaf clusters in order
    # of their centres, so that only a cluster on a strip's edge is split.
    # The chain lengths stay those of the first stitch.
    order_of = leaf_chain_order if args.leaf else chain_order
    core_indexes = sorted(range(chains - 1), key=port_x)
    if args.leaf:
        _, centres = clusters_of(domains["clk_core"])
        core = sorted(domains["clk_core"], key=lambda f: (centres[f["leaf"]][0], f["leaf"], f["x"]))
    else:
        core = sorted(domains["clk_core"], key=lambda f: f["x"])
    plan = {chains - 1: ("clk_reg", order_of(domains["clk_reg"]))}
    for strip, index in enumerate(core_indexes):
        start = strip * len(core) // len(core_indexes)
        end = (strip + 1) * len(core) // len(core_indexes)
        plan[index] = ("clk_core", order_of(core[start:end]))

    def may_end(name):
        return not SYNC_FIRST.search(name) and not SPARE_FLOP.match(name)

    for index, (domain, order) in plan.items():
        if not order:
            sys.exit(f"scan: chain {index} is empty")
        if not may_end(order[-1]["name"]):
            for k in range(len(order) - 2, -1, -1):
                if may_end(order[k]["name"]):
                    order.append(order.pop(k))
                    break
            else:
                sys.exit(f"scan: chain {index} holds only synchroniser first stages and spare flip-flops")

    with open(args.tcl, "w") as f:
        f.write("# Generated by scripts/scan_stitch.py: chain index, clock domain, flip-flops from scan_in\n")
        f.write("set scan_chains {\n")
        for index in sorted(plan):
            domain, order = plan[index]
            names = " ".join("{" + flop["name"] + "}" for flop in order)
            f.write(f"    {index} {domain} {{{names}}}\n")
        f.write("}\n")

    with open(args.report, "w") as f:
        f.write("chain domain flops first last\n")
        for index in sorted(plan):
            domain, order = plan[index]
            f.write(f"{index} {domain} {len(order)} {order[0]['name']} {order[-1]['name']}\n")
    lengths = [len(plan[i][1]) for i in plan]
    print(f"scan: {chains} chains, {sum(lengths)} flip-flops, longest {max(lengths)}, shortest {min(lengths)}")
    if args.leaf:
        pairs = sum(length - 1 for length in lengths)
        shared = sum(same_leaf_pairs(order) for _, order in plan.values())
        print(f"scan: {shared} of {pairs} consecutive pairs ({100.0 * shared / pairs:.1f}%) share a leaf clock net")


if __name__ == "__main__":
    main()
